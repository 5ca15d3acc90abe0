# Two extended-CP cases on the integrated RTL

On the integrated extended-CP RTL, 13 of the 15 short extended cases passed
and two failed. Both were run again after their fixes on four cores of a
shared machine, and the extended, full-length extended and normal short
lists were then run whole at commit ac92bcb.

## Moment store read at a change to normal CP

`tb_ext_mode_change` stopped in simulation:

```
mode change: 11649.0 local clocks from the last normal header to the first extended one
[4200704000] %Error: cleanup_moments.sv:358: Assertion failed in dfc_top_tb.u_dfc.g_path[1].u_cleanup.moments: cleanup_moments: window read meets a tap bin
```

The message before it comes from the first change, but the stop came at the
second one, from extended to normal CP. We ran the case with a copy of
`cleanup_moments.sv` that printed each meeting instead of stopping
(`--rtl-list` naming the copy, outside the repository). All 12 meetings were
in units 0 and 1, from E(s) + 10,444 to 10,463 after the E(s) of symbol 11
of subframe 3 (clock 505,164), whose window read the moment store from
E(s) + 10,442. None came at the change to extended CP or in one mode.

The bins of symbol 11 come on time, because the normal body after it is
short, so the link scheduler started its window. That window reads the
moments of its bank from 1,610 clocks after E of normal symbol 0, while the bulk
of normal symbol 0 is on the bin bus from E(s) + 9,408, and its tap bins are
summed through the same read port. The summing takes the port when the two
meet, so only the moments read for symbol 11 were wrong. The copy with the
trace passed the whole case bit for bit (0 header words and 0 REs wrong) and
its `dmrs` check. Symbol 11 goes out with valid = 0 and every RE zero, the
link never reads its bank, and normal symbol 1 writes that bank again from
E(s) + 17,600, after the window has ended. Nothing else was corrupted.

The link scheduler now gives no cleanup start to a symbol that the receiver
marked invalid (`at_cleanup` also needs `!invalid`), and the rule with its
numbers is in the specification's *Symbols around a change*. A symbol
marked invalid after a wrong subframe number loses its window as well,
which changes nothing at the pins. The link unit testbench's reference
expects no start for such a symbol. The link scheduler before the fix fails
its case `change`:

```
ERROR clock 158746: unexpected cln_start
ERROR clock 405911: unexpected cln_start
ERROR clock 527386: unexpected cln_start
ERROR clock 651675: unexpected cln_start
```

and fault `invalid_window` of `tb/unit/link/faults.txt` plants the old rule
again, which `make -C tb/unit/link faults` catches with the same 4 errors.

## DMRS round of the tail in extended CP

`tb_ext_five_users` compared 36 of 36 symbols with no error, and its `dmrs`
check failed:

```
ERROR dmrs: no symbol event for the DMRS of symbol 2 in subframe index 3 or any round after it
```

The case has 3 subframes, and the stream carries three symbols of the tail
subframe after them. In extended CP the tail's symbol 2 is a DMRS symbol.
The model ran its round and listed it in `schedule.txt`, but the stream ends
with the last sample of that symbol's body, so the simulation ends before
its E(s). The trace has E(s) of tail symbol 1 at clock 403,084 and ends at
413,314, 10 clocks before the next one. In normal CP the tail holds
symbols 0 to 2 and no DMRS, so no normal case has a round there. The check
was right, and the subframe numbering of the trace and of `schedule.txt`
agree.

`schedule.txt` now lists only the rounds of the case's own subframes, as
`expect.txt` lists only their symbols (`Result.case_updates` of the model).
The new model test `test_schedule_lists_the_rounds_of_the_case_subframes_only`
passes on `tb_deadline_on_time` and `tb_ext_five_users` and fails on the old
model for the extended case. The normal case's `schedule.txt` is the same
with both.

## Results

| Run | Before | After |
|---|---|---|
| `tb_ext_mode_change` | stops at `cleanup_moments.sv` line 358 | passes, changes at 11,649.0 and 7,423.0 clocks, 10 of 10 rounds in force |
| `tb_ext_five_users` | 36 of 36 bit-exact, `dmrs` fails | passes, 6 of 6 rounds, 170 entries in force |
| `make -C tb/top -k -j4 extended` | not run | 15 of 15 pass, 1 min 47 s |
| `make -C tb/top -k -j2 full-extended` | not run | 2 of 2 pass |
| `make -C tb/top -k -j4 short` | not run | 30 of 30 pass, 4 min 29 s |
| `make -C tb/top -k -j4 selftest plants` | not run | 5 loopback cases pass, 7 of 7 planted faults caught |
| `make -C tb/unit/link test` | not run | 17 of 17 cases pass |
| `make -C tb/unit/link faults` | 22 faults | 23 of 23 caught |
| `make -C tb/unit/cleanup test selftest extended extended-selftest` | not run | 11 and 16 symbols bit-exact, 4 of 4 mutations caught |
| `cd model && python3 -m pytest -q` | not run | 374 passed |

The cleanup start gains one input. Out of context on seed 1
(`make -C tb/unit/link ooc BUILD=$PWD/build/link_ooc/seed1 OOC_SEED=1`, and
the same Yosys and nextpnr commands on a copy with the link scheduler of
146db9e), the unit still meets 163 MHz after routing:

| Mapper and link, seed 1 | Before (146db9e) | After (9f8b6fd) |
|---|---|---|
| local_clk after routing | 177.56 MHz | 178.67 MHz |
| LUT4, nextpnr total | 1,173 | 1,186 |
| flip-flops | 758 | 758 |

`make -C tb/unit/link lint` gives no warning and `make -C tb/unit/link
icarus` passes.

Not run: the four-state Icarus run of the whole design, the normal
full-length list (`make full`), line coverage, other out-of-context seeds,
and synthesis and place and route of the whole design.

# Extended-CP tests against the RTL of release 1.1

These runs put the extended-CP vectors of the model through the unit
testbenches of the NCO, FFT and cleanup and through the top-level testbench,
on the RTL of release 1.1, before it ran extended CP. They were run in
the working tree of the commits that add the tests, on four cores of a
shared machine.

## Unit testbenches

```
make -C tb/unit/nco extended extended-selftest
make -C tb/unit/fft extended extended-selftest
make -C tb/unit/cleanup extended extended-selftest
```

| Unit | Extended run | Planted errors in extended vectors |
|---|---|---|
| NCO | passes, 805,602 outputs bit-exact, 17,920 folded, 17,472 after a write to their own entry, 30 dropped by a reset | 8 of 8 caught |
| FFT | fails in all four cases (realistic, tones, wrap, short): every bin bit-exact (52,800 in `realistic`), the latest last-bin write at E(s) + 10,327 against 10,369, but every bin and done report comes back without bit 11 of its tag | 4 of 4 caught among the errors other than the tag |
| cleanup | passes, 16 symbols, 5 of them from the extended chain, every word of three bin buffers bit-exact with the window at E(s) + 10,370 | 2 of 2 caught |

The FFT lines read:

```
latest last-bin write 10327 clocks after E(s) (bound 10369)
fft_unit carries 11 tag bits
errors: 0, and 52815 bins and done reports without the extended bit of their tag
```

The cause is the width of the tag. `fft_unit` takes and returns 11 bits,
while the link compares the 12-bit tag with its extended bit
(*Baseband link scheduler*, section *Ports*). The NCO's tag is 11 bits as
well, and the NCO has no input for the mode, so its extended vectors carry
11-bit tags. The fix belongs to the RTL of both units. The specification's
*Units across a change* now says that they carry the 12-bit tag.

## Top-level testbench

```
make -C tb/top -k -j4 extended
make -C tb/top -j2 full-extended
make -C tb/top -k -j3 short
make -C tb/top -k selftest plants
```

All 15 short and both full-length extended cases fail, and every failure
comes from the RTL ignoring CONTROL.EXTENDED_CP. The cases that start in
normal CP compare bit for bit up to the last symbol of the old mode, which
the RTL sends valid where the model has it invalid. The results per case are
in tb/top/README.md, section *Extended CP*. Some lines of `tb_ext_smoke` and
`tb_ext_reset_local`:

```
ERROR 498.003 us: symbol 0: header group 0 is not 12353 local clocks after a symbol event
ERROR 498.060 us: symbol 0 header word 0: got c5008000, expected c5008080 (subframe 0 symbol 0)
ERROR 1535.971 us: STATUS after the local reset: read 0003 gave 00000404, expected 00400404
ERROR 1538.251 us: CONTROL written in the first clock after the local reset: read 0002 gave 00000000, expected 00000004
```

The normal-CP short list passed, 30 of 30, with the changed testbench and
runner, and so did the selftest and every plant, the new `latency_extended`
and `placed_mode` among them. `full_five_users` passed its full-length
checks with the per-mode trace code (24 of 24 rounds, 825 entries in force,
lock after 2.43 to 2.93 subframes).

| Run | Before these tests | After |
|---|---|---|
| NCO unit, extended vectors | no target | passes |
| FFT unit, extended vectors | no target | bins pass, tags fail |
| cleanup unit, extended vectors | no target | passes |
| top-level extended cases | none | 17 written, 17 fail on this RTL |
| `make -C tb/top short` | 30 pass | 30 pass |

Not run: the four-state Icarus run, `make full` of the normal full-length
list apart from `full_five_users`, the loopback of the cases with resets
(the loopback takes no `RESET` line), and the line coverage.

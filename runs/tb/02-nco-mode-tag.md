# NCO unit testbench on the 12-bit tag

The NCO unit takes `smp_extended` and puts it in bit 11 of `st_tag`, but its
testbench left the input unconnected (Verilator reported `PINMISSING`) and
compared 11 bits, so the mode bit went unchecked. The testbench now drives
`smp_extended` from a new stimulus field and compares all 12 bits. The mode
bit carries noise on every sample but body sample 0, and the extended
vectors change mode both ways (normal-CP symbol 13 to extended symbol 0, and
extended symbol 11 to normal-CP symbol 0). These runs were made on the RTL of
ed32761 with the testbench of the commit that adds this record.

```
make -C tb/unit/nco test extended
make -C tb/unit/nco selftest extended-selftest
make -C tb/unit/nco icarus
vvp -n build/nco/icarus/nco_tb +vectors=build/nco/extended_seed1
cd model && python3 -m pytest -q tests/test_unit_vectors.py
```

```
nco_tb: 412755 clocks, 469788 outputs compared, 41986 after a write to their own entry, 48 dropped by reset, 10 clocks of sched_clear, 0 errors
nco_tb: 0 outputs with the extended bit in their tag, 0 changes of mode between outputs of a unit
nco_tb: 650277 clocks, 903891 outputs compared, 17472 after a write to their own entry, 45 dropped by reset, 4 clocks of sched_clear, 0 errors
nco_tb: 817587 outputs with the extended bit in their tag, 12 changes of mode between outputs of a unit
```

The 12 changes are the two changes of mode and the tag that a reset in an
extended body clears to zero until the next body sample 0, each in three
units. The normal-CP stimulus is the old one with the new field added, and
the expected files are unchanged, because the mode noise has a generator of
its own.

A mode plant reads as follows (`tag_without_mode`, extended vectors):

```
unit 0 cycle 24700: got stream 0 index 0 tag c00 (-17137, 34988), expected stream 0 index 0 tag 400 (-17137, 34988)
```

| Run | Before | After |
|---|---|---|
| `make test`, normal CP | passes, 11 tag bits | passes, 12 tag bits, 469,788 outputs |
| `make extended` | passes, 11 tag bits, 805,602 outputs | passes, 12 tag bits, 903,891 outputs, 817,587 in extended CP |
| `make selftest` | 8 of 8 caught | 9 of 9 caught, `mode_at_take_up` among them |
| `make extended-selftest` | 8 of 8 caught | 11 of 11 caught, the three mode plants among them |
| `make icarus` | does not compile | passes, same counts as Verilator in both modes |
| `test_unit_vectors.py` | 7 pass | 8 pass |

The Icarus target did not compile because `nco_tb.sv`, which names
`dfc_pkg::FOLD_FIRST_NORMAL_CP`, came ahead of the package on the command
line. The package now comes first.

Two weaknesses of the selftest were closed on the way. A planted error
counted as caught whenever the simulation failed, and the stimulus reader
read on across lines, so a line with a missing field shifted every later
line. With a field deleted from line 100 of the extended stimulus, the run
dropped all 903,936 outputs as if in reset and failed only on its coverage
check. Now the reader stops on that line (`stimulus line 100 unparsed`),
and the selftest accepts a plant only when a `unit` mismatch line is
reported. The new pytest checks fail on a generator that leaves out the
mode and on an extended builder without the change back to normal CP.

Not run: the normal-CP mode plants other than `mode_at_take_up`, which leave
the normal vectors unchanged and are therefore equivalent there, other seeds
than 1, the top-level testbench and the out-of-context place and route,
since no RTL changed.

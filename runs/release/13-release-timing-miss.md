# Release run of commit 6a42285: the netlist step stops and seed 1 misses

`make release` ran once on a clean clone of commit 6a42285 (the NCO fold
product registered in the fabric, the FFT, cleanup and estimator fixes of
runs/pnr/16-closure-rounds.md and the link's send limit compared a clock
ahead) with an empty build folder, from 15:44 to about 16:40, nextpnr at
nice -15 and the simulation steps at nice 10.

```
git clone /work/main src && cd src && ln -s <empty folder> build
make release
```

```
synth                    pass      263 s
ci                       pass     1035 s
full                     pass      877 s
pnr-seeds                pass     2023 s
cdc                      pass      461 s
copies                   pass        3 s
coverage                 pass      677 s
netlist                  FAIL        0 s
fourstate                pass      778 s
growth                   pass        3 s
constraints              pass        0 s
timing                   FAIL        7 s
bitstream                pass        2 s
floorplan                pass        5 s
seeds that meet timing: 2
```

This is not a release. Two steps failed.

The netlist step stopped at once, in the cell check, because Yosys's own
Verilog reader does not parse the typed `localparam string` that
`dsp_multiply` had gained for its input clock choice:

```
rtl/dsp_multiply.sv:18: ERROR: syntax error, unexpected TOK_ID, expecting ',' or ';' or '='
```

The design itself is read by `read_slang` and was not affected. Commit
5fa9ac2 makes the parameter untyped, which gives a synthesized netlist
identical to this run's (same file, compared byte for byte), and adds a
multiplier with only its product register to the cell check.

Timing met on seed 2 only:

| Seed | local_clk (MHz) | loop_clk | radio | spi | Router1 (s) |
|---|---|---|---|---|---|
| 1 | 117.84 | 69.45 | 152.84 | 141.40 | 1,298 |
| 2 | 124.77 | 85.66 | 151.70 | 129.84 | 788 |
| 3 | 117.92 | 84.72 | 138.08 | 127.52 | 901 |
| 4 | 121.08 | 71.65 | 135.52 | 125.50 | 943 |

Seeds 1, 3 and 4 miss on one path of the link scheduler: `fly_left`
through the `fly_left <= 0` compare, the flywheel decision and a carry
chain into the clock enables of `fly_symbol` and `fly_subframe` (7.8 to
8.5 ns, the last net 1.1 to 1.5 ns to registers 16 to 21 columns away).
Commit 3e4d6ec registers that due flag a clock ahead, as 6a42285 did for
the send limit flag. Hold, crossings, reset assertions and Gray pointer
skew were within their bounds on every seed (seed 4: worst hold bound
0.513 ns, crossing 3.775 ns of 8.130 ns, reset assertion 8.756 ns of
16.270 ns, pointer skew 0.423 ns of 1.2 ns).

## Steps that passed

| Step | Result |
|---|---|
| ci | 18 of 18 checks pass |
| full | every normal and extended full-length case passes, and the six planted faults of `full_five_users` are caught |
| coverage | 95.9 % of 4,003 RTL lines, threshold 90 % |
| cdc | all 2,063 crossing bits listed |
| copies | 71 listed register copies, 0 failures |
| fourstate | `smoke` and `tb_ext_smoke` pass in Icarus four-state, the planted unknown group is caught |
| growth | no unit over a tenth against release 1.1 (tables of runs/synth/06-unit-attribution.md) |
| constraints | `git diff --exit-code --stat 1642a71 -- constraints/` empty |
| bitstream | seed 1 packs (its timing fails, so it is not a release bitstream) |

# Simulation checks from a random power-up state

The design's simulation checks stop a run when they fire, so they must hold
on every clock after reset whatever the registers held at power-up. Verilator
5.046 can start every register that has no initial value at a value drawn
from a seed (`--x-initial unique`, `+verilator+rand+reset+2
+verilator+seed+N`). We added that as `--random-init SEED` of
`scripts/run_case.py` and as `make -C tb/unit/nco random-init`, and ran both on
the RTL of release 2.1 (commit 85dc801 with the testbench of 11aac82) and on
the mended RTL of commit f296132.

## Release 2.1

Every seed stops on the first local clock, at 4.675 µs, inside the power-up
reset. With `+verilator+error+limit` raised, a smoke run shows every check
that fires:

| Check | Clocks | Cause |
|---|---|---|
| `nco_unit.sv:335`, path_freq against the take-up's entry | every clock until the path's first take-up, about 41,000 per path in `smoke` | `taken_frequency` and `reference_entry` have no reset and load only at a take-up |
| `nco_unit.sv:338`, entry at the load | first clock | `load_1` at its power-up value |
| `nco_unit.sv:109`, registered take-up | first clock | `take_up` and its reference unloaded |
| `dmrs_estimator.sv:1403`, operand in power mode | first clock | no reset guard |
| `dmrs_reference.sv:428` and `975`, sum read ahead and path flag | first clock | no reset guard |

    [4675000] %Error: nco_unit.sv:335: ... nco_unit 1 path 3: path_freq 5cc52cd77f where the entry loaded at the take-up gives d5e144e4f8
    [4675000] %Error: dmrs_estimator.sv:1403: ... dmrs_estimator 1: another source holds an operand in power mode

`make -C tb/top random-init` fails all eight runs (smoke and tb_ext_smoke,
seeds 1 to 4), and `make -C tb/unit/nco random-init` fails all four seeds,
on 335 or 109. The run with the error limit raised exits 0 with the
testbench's PASS line and is failed by run_case's new check on design-check
messages (`run_case: 1 lines from design checks or the simulator's errors`).

A separate reading of all 27 blocks (49 checks) against the same rule found
the same six and no other.

## Testbench and model fixes on the way

- The EHXPLLL model's divider loop spun at time zero when `active` started
  at a random 1 before its assignment ran, which hung seeds 2, 3 and 6 of a
  one-PLL test and four of six smoke runs. The loop now also waits for a
  measured input period.
- The testbench decoded a power-up frame `1111` as a symbol at 4.684 µs,
  counted a power-up FIFO overflow and took a power-up `link_start` as a
  link start (smoke seed 4, 29 errors). Its trace, probe events and decoder
  now start with the baseband window in such a run.
- With those fixed and the checks mended, the six `tb_deadline_*` cases still
  differed from the model at seed 1, from user 4's first estimate on. The
  reference builder's `ram_we` has no reset and reaches the RAM on the first
  clock: at 4.675 µs it wrote `33d1a` into word 0x69a of the pair table, and
  element 169 of user 4's sequence read that word. On the device the flop
  starts at 0 from configuration, so simulation now starts it there too.

## Mended RTL (f296132)

| Run | Result |
|---|---|
| `make -C tb/unit/nco random-init` | seeds 1 to 4 pass |
| every short case (71) with `--random-init` at seeds 1, 2 and 3, and `smoke` and `tb_ext_smoke` at seeds 4 to 8 | 223 of 223 pass, 7,359 s of case time, at most 102 s a run, six side by side |
| `make synth` | netlist sha256 `57ca1962eb3f3b3972d888578ac97f7bc0f876c86050569ceaa258d56e9a0de6`, byte-identical to that of release 2.1 |
| `bash .ci/run` with an empty HOME | 20 of 20 checks pass in 801 s beside the four-state run, `top-random-init` 65 s, `unit-nco` 320 s |
| four-state `smoke` and `tb_ext_smoke` (Icarus) | pass in 1,559 s and 1,514 s, every symbol compared (28 and 24), no design-check message, one unknown baseband group at 4.677 µs before the window as in release 2.1 |
| `make pnr-current SEED=1` to `4` with `PNR_TIMEOUT=5400`, against the P&R folders of the release run | every stamp up to date: netlist, constraints, floorplan scripts and command are those of release 2.1 |

The sweep ran on build 07b7f121498f26fc of the design (commit f296132's RTL
and testbench before they were committed). Every synthesizable line keeps
its line number, so the source attributes of the netlist do not move.

## Not run

Place and route, timing sign-off and the bitstream were not run again,
because the netlist and every other input of those steps are those of
release 2.1. The random-init sweep covers the short cases only, and the
full-length cases were not run from a random state.

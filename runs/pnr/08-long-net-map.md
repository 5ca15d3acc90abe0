# Long-net map of the release run

The release run of commit c198510 (`make release` on a clean clone, run
record *Release run of commit c198510*) routed seeds 1, 2 and 4 and left
local_clk at 103.36, 104.92 and 104.31 MHz. Its reports were mapped with

```
python3 scripts/long_nets.py build/pnr/seed1/report.json > seed1.md
python3 scripts/long_nets.py build/pnr/seed2/report.json > seed2.md
python3 scripts/long_nets.py build/pnr/seed4/report.json > seed4.md
```

The netlist of that run is byte for byte the one that `make synth` writes
at commit 81c83ee, so the map holds for the current RTL as well.

**Correction, added after the release run of commit d4f4a57.** The delay
that nextpnr writes for each endpoint in `detailed_net_timings` is the
arrival time at that sink from the launching clock edge, not the routing
delay of the last net: on seed 1 of that run the last hop of the failing
path, `path_tag_slot[4]` into the NCO's tag register, has 0.12 ns of routing
in `critical_paths` and 8.20 ns in `detailed_net_timings`, the arrival time
of the whole path. The counts and "worst ns" columns below are therefore
connections that arrive after 2 ns and their latest arrival. The driver
nets and unit pairs they name are still the ends of late paths, and the
routing hops of the failing paths come from `critical_paths` and are
routing delays. `scripts/long_nets.py` now labels its columns as arrival
times.

The script lists every local_clk connection whose routed delay exceeds 2 ns
and every routing hop of a local path in `critical_paths` that misses
8.134 ns. Each connection is grouped by its driver net (bit indices folded
to `[*]`) and by the pair of units it joins. The driver's unit is taken from
the net name and the sink's from the sink cell's name, as the hierarchy
prefix up to the `u_*` instance (`g_path[1].u_fft`, `u_regs`). We take the
driver side from the net because Yosys keeps the outermost alias for a net
but can name the driving cell after an inner one. The local reset flop, for
instance, is called `g_path[0].u_cleanup.edges.rst_TRELLIS_FF_Q` although it
sits in the clocking block. A name without a prefix belongs to `top`, except
the register block's and the link's copies of the stream stage
(`regs_stage_*`, `link_stage_*`), which belong to those units. The script
exits with an error on a missing file, a report without
`detailed_net_timings`, or an entry it cannot parse, and
`scripts/tests/test_long_nets.py` keeps those cases.

## Counts

| Seed | Connections over 2 ns | Inside one unit | Between units | Failing local paths |
|---|---|---|---|---|
| 1 | 62,568 | 56,944 | 5,624 | 1 (4 routing hops) |
| 2 | 62,513 | 56,859 | 5,654 | 1 (8 routing hops) |
| 4 | 62,303 | 56,818 | 5,485 | 1 (6 routing hops) |

nextpnr writes one critical path per clock pair, so each report has exactly
one failing local path.

Nine connections in ten stay inside one unit. The placer spreads every unit
over much of the die, and the estimators lead:

| Driver unit -> sink unit | Seed 1 (worst ns) | Seed 2 | Seed 4 |
|---|---|---|---|
| g_path[1].u_estimator -> same | 6,965 (9.57) | 6,430 (9.53) | 6,573 (8.72) |
| g_path[0].u_estimator -> same | 6,770 (8.87) | 6,728 (9.25) | 6,852 (8.82) |
| g_path[2].u_estimator -> same | 6,389 (8.15) | 5,938 (9.38) | 6,336 (8.51) |
| g_path[1].u_cleanup -> same | 4,665 (7.42) | 4,114 (7.85) | 3,825 (8.68) |
| g_path[1].u_fft -> same | 4,519 (7.26) | 4,366 (8.46) | 4,636 (7.33) |
| u_regs -> same | 4,441 (9.51) | 4,839 (9.22) | 4,483 (8.76) |
| g_path[0].u_nco -> same | 2,238 (8.42) | 2,158 (8.41) | 2,037 (8.40) |
| top -> g_path[p].u_fft, each p | 811-827 (7.97) | 790-831 (8.20) | 781-838 (7.53) |
| top -> g_path[p].u_nco, each p | 215-247 (6.40) | 177-247 (6.57) | 169-254 (7.49) |

Between units, a few driver nets carry most of the long connections:

| Driver net | Seed 1 (worst ns) | Seed 2 | Seed 4 | Sinks |
|---|---|---|---|---|
| `local_rst` | 2,683 (7.97) | 2,711 (8.20) | 2,764 (7.53) | 16 units |
| `port_b_addr[*]` (bin buffer port B address) | 837 (6.69) | 833 (7.50) | 835 (6.73) | the three FFTs' DP16KD |
| `cleanup_wdata[*]` | 155 (4.67) | 164 (5.13) | 100 (4.00) | 3 |
| `bin_re[*]`, `bin_im[*]` | 201 (5.12) | 207 (4.99) | 222 (4.78) | 4-6 |
| `cleanup_alloc_first_prb[*]`, `cleanup_alloc_prb_count[*]` | 206 (4.00) | 210 (3.90) | 206 (3.59) | 3 |
| `u_regs.sched_we_LUT4_C_Z_LUT4_D*_Z` (five nets) | 440 (7.36) | 440 (7.68) | 440 (8.11) | one NCO each |
| `estimator_alloc_first_prb[*]`, `estimator_alloc_prb_count[*]` | 140 (6.65) | 140 (6.45) | 140 (6.52) | 3 |
| `g_path[*].u_nco.valid_2`, `valid_3_LUT4_C*_Z` | 290 (4.27) | 315 (4.35) | 210 (4.57) | another path group's NCO |

The last row is synthesis sharing logic between path groups. The three NCO
units see the same broadcast stream, and Yosys merged their identical
pipeline registers, so `g_path[0].u_nco.valid_2` now clocks
`g_path[2].u_nco.valid_3` and `g_path[2].u_nco.valid_3_LUT4_C_Z` enables
`g_path[0].u_nco.path[1].corrected.frequency`. In seed 1, 964 local
connections of any length run from one path group to another, in 32 driver
groups (the NCOs' `valid`, `sample`, `weight_f1`, `index_f*`, `tag_f*` and
`term_*` stages and the FFT's `in_tag`). Seed 4's failing path uses
`g_path[0].u_cleanup`'s capture decode for `g_path[2].u_cleanup`'s counter.

## Failing paths

```
seed 1   6.19 local_rst -> g_path[1].u_estimator.builder_start_LUT4_C.D
         1.45 g_path[1].u_estimator.builder_start_LUT4_C_Z -> ...tau_step_TRELLIS_FF_Q_CE_LUT4_Z.D
seed 2   3.46 u_regs.alloc.estimator_row[1] -> u_regs.alloc.dmrs_table.0.73$DPRAM_COMB2.B
         1.20 u_regs.alloc.dmrs_table.0.78_DO_2_LUT4_B_Z_LUT4_D_Z[3] -> ...LUT4_Z_2_D_LUT4_Z.D
         0.70 ...dmrs_table.0.81_DO_1_..._LUT4_D_Z[0] -> g_path[1].u_estimator.builder.code_words.0.0$RAMW_SLICE.C1
seed 4   2.42 bcast_index[6] -> g_path[0].u_nco.body_zero_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.B
         2.67 g_path[0].u_nco.body_zero_LUT4_Z_D[2] -> g_path[0].u_cleanup.sample_zero_LUT4_Z.D
         1.66 g_path[0].u_cleanup.capture_TRELLIS_FF_Q_DI_LUT4_Z_C[3] -> g_path[2].u_cleanup.capture_count_TRELLIS_FF_Q_LSR_LUT4_Z.D
```

## Twenty worst connections, seed 1

| ns | Driver net | Sink |
|---|---|---|
| 9.57 | `g_path[1].u_estimator.builder.tau_active_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_C_Z` | `...builder.tau_value_TRELLIS_FF_Q_6`.CE |
| 9.52 | `g_path[1].u_estimator.builder_start_LUT4_C_Z_LUT4_D_Z` | `...builder.tau_start_high_TRELLIS_FF_Q_22`.CE |
| 9.51 | `u_regs.alloc.accept` | `u_regs.alloc.loaded_TRELLIS_FF_Q_2`.CE |
| 9.51 | `u_regs.alloc.accept` | `u_regs.alloc.loaded_TRELLIS_FF_Q`.CE |
| 9.46 | `g_path[1].u_estimator.builder.code_words.0.1$RAMW_SLICE$conn$WDO1` | `...code_words.0.1$DPRAM_COMB1`.WD |
| 9.45 | `g_path[1].u_estimator.builder_start_LUT4_C_Z_LUT4_D_Z` | `...tau_start_high_TRELLIS_FF_Q_12`.CE |
| 9.45 | same net | `...tau_b_TRELLIS_FF_Q_3`.CE |
| 9.45 | same net | `...tau_b_TRELLIS_FF_Q_11`.CE |
| 9.45 | same net | `...tau_b_TRELLIS_FF_Q`.CE |
| 9.45 | same net | `...tau_a_TRELLIS_FF_Q_28`.CE |
| 9.45 | same net | `...tau_a_TRELLIS_FF_Q_24`.CE |
| 9.45 | same net | `...tau_a_TRELLIS_FF_Q_23`.CE |
| 9.43 | same net | `...tau_start_high_TRELLIS_FF_Q_10`.CE |
| 9.43 | same net | `...tau_b_TRELLIS_FF_Q_10`.CE |
| 9.42 | same net | `...tau_start_high_TRELLIS_FF_Q_31`.CE |
| 9.42 | same net | `...tau_b_TRELLIS_FF_Q_15`.CE |
| 9.41 | same net | `...tau_start_high_TRELLIS_FF_Q_29`.CE |
| 9.39 | `g_path[1].u_estimator.builder.tau_step_TRELLIS_FF_Q_LSR` | `...tau_step_TRELLIS_FF_Q_1`.LSR |
| 9.39 | same net | `...tau_step_TRELLIS_FF_Q`.LSR |
| 9.37 | `g_path[1].u_estimator.builder.tau_active_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_C_Z` | `...tau_value_TRELLIS_FF_Q_12`.CE |

Seeds 2 and 4 have the same kind of list: estimator builder enables
(`builder_start`, fanout 174 to CE and LSR), `u_regs.alloc.accept` and the
allocation shadow write enables (`u_regs.alloc.g_shadow[*].word_write[*]`,
fanout 10 to 16, 8.7 to 9.0 ns), the cleanup's capture counters, and
fanout-one nets such as `g_path[*].u_estimator.user_active[*]` at 8.6 to
9.4 ns.

## What the netlist needs

- The local reset fans out from one flop to 2,700 long connections in 16
  units and starts seed 1's failing path. Each path group, the register
  block and the link need their own registered copy, kept apart in
  synthesis.
- Logic that synthesis shares between path groups (the NCO pipelines, the
  FFT's input tag, the cleanup's capture decode) ties the groups together
  wherever they are placed. The copies must differ in synthesis, not only in
  name, before one region per group can pay off.
- The bin buffer's port B address (`port_b_addr`) reaches the 42 DP16KD of
  each FFT with up to 7.5 ns. It needs a register per group of block RAMs.
- The register block's outputs to the path groups (the decoded schedule
  write enables `sched_we`, the cleanup and estimator allocation words) and
  the allocation lookup of seed 2's failing path need an output register on
  the far side.
- Wide enables inside units (`builder_start` with 174 loads, the `tau_*` and
  `alloc.accept` enables) should be registered and duplicated per register
  bank.

## Not checked

The map covers the three routed seeds of one netlist; seed 3 did not route.
A cell named after another unit's net can still land in the wrong unit on the
sink side. One entry is not understood: the LUT-RAM write-data net
`...code_words.0.1$RAMW_SLICE$conn$WDO1` is reported at 9.46 ns in seed 1,
although the same kind of hop is 0.07 ns in seed 2's critical path.

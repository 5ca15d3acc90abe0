# Eleventh place and route: the four seeds of the release run of d4f4a57

The release run of commit d4f4a57 (runs/release/08-release.md) routed all
four seeds for the first time: local_clk 121.89, 113.16, 117.74 and 117.11
MHz against 122.94 MHz, every other clock met. Before the register copies,
the release run of c198510 reached 103.36 to 104.92 MHz on three seeds
and did not route seed 3 (runs/release/07-release.md).

```
python3 scripts/long_nets.py build/pnr/seed1/report.json build/pnr/seed2/report.json \
    build/pnr/seed3/report.json build/pnr/seed4/report.json
```

## What the map measures

The delay that nextpnr gives each endpoint in `detailed_net_timings` is the
arrival time at that sink, not the routing delay of the last net (on seed
1 the last hop of the failing path has 0.12 ns of routing and 8.20 ns in
`detailed_net_timings`). The long-net map of the c198510 seeds
(runs/pnr/08-long-net-map.md) had read it as routing delay; that record
now carries a correction, and the script labels its columns as arrival
times. The routing of each hop of the failing paths comes from
`critical_paths` and is a routing delay.

| Seed | Connections arriving after 2 ns | Failing local path | Routing / cells (ns) | Cell levels |
|---|---|---|---|---|
| 1 | 62,249 | 8.20 ns, 8 routing hops | 6.55 / 1.66 | 7 |
| 2 | 61,515 | 8.84 ns, 10 routing hops | 6.82 / 2.02 | 9 |
| 3 | 61,822 | 8.49 ns, 21 hops (carry chain) | 6.42 / 2.07 | 4 LUT and a carry chain |
| 4 | 63,568 | 8.54 ns, 9 routing hops | 6.42 / 2.12 | 8 |

## Worst paths and causes

Seed 1, 8.20 ns: path group 2's stage index `path_index` is decoded to
index 0 in three LUT levels inside the NCO; synthesis shares that decode
with the cleanup's `sample_zero` and the group's allocation tag, so the
path runs from the NCO to a LUT beside the cleanup (2.81 ns), back into the
tag's `pending_valid` logic (1.73 ns) and into the NCO's tag register.

```
clk-to-q  0.40  g_path[2].stage_fields.g_bit[15].flop
routing   0.63  path_index[29] -> g_path[2].u_nco.body_zero_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z
routing   2.81  g_path[2].u_nco.body_zero_LUT4_Z_D[2] -> g_path[2].u_cleanup.sample_zero_LUT4_Z
routing   1.73  g_path[2].tag.pending_valid_LUT4_B_Z_LUT4_Z_C[1] -> g_path[2].tag.pending_valid_LUT4_B_Z_LUT4_Z
routing   0.12  path_tag_slot[4] -> g_path[2].u_nco.tag_TRELLIS_FF_Q_9
```

Seed 4, 8.54 ns: the same decode of path group 2's index, through
`window_on` and `take_entry` (1.75 ns) into the reset of the NCO's
schedule entry register.

Seed 2, 8.84 ns: the allocation table's `current_subframe` is incremented
modulo 10 and compared with the commit's subframe in seven LUT levels before
`accept` drives the pending bank's enable (1.29 and 1.65 ns hops).

Seed 3, 8.49 ns: path group 0's window fold multiplier (its product
registered inside the MULT18X18D) has 4.52 ns of routing to the fold's
adder, a carry chain placed far from the multiplier row.

The next near-critical endpoints on the four seeds are the estimator's
reference builder (`path_zc` into its state, 8.07 ns on seed 1), the
estimator's complex multiplier inputs (`cm_b_im`, 8.22 ns on seed 4), the
cleanup's bin capture (`bin_lower`, 7.91 ns on seed 1) and the receiver
FIFO's level counter (7.71 ns on seed 2).

## Fixes made after this run

All three are bit-exact and change no latency or schedule:

- The first stream stage also registers `smp_index == 0` and `smp_index ==
  2048 - 64` (prefix sample -64), and the path group and link copies carry
  them (86 and 21 bits wide in flow/copies.yaml). The NCO takes them as
  `smp_zero` and `smp_fold_first`, and the path and link tags use the zero
  flag for the subframe boundary, so the take-up, the tag capture and the
  tag itself start one LUT level after a register. An assertion in
  `nco_unit` (simulation only) checks on every valid sample that the flags
  match the index; driving `smp_zero` from `smp_index == 1` in the NCO unit
  testbench made it stop at the first body sample 0.
- The NCO keeps `prefix_next == 64` in a register of its own
  (`prefix_full`), so `prefix_whole` is one level shorter; an assertion
  checks it against `prefix_next` on every clock.
- The allocation table keeps the subframe after `current_subframe` in a
  register (`held_next`, set at every boundary and to 1 at reset), so the
  commit decision compares with a register. An assertion checks it on every
  clock; a reset value of 2 made the register testbench stop at once.

Out of context at 163 MHz, after the fixes:

| Unit | Seed | local_clk, routed | Before |
|---|---|---|---|
| NCO, unit 0 | 1 | 181.06 MHz | 183.62 MHz (commit 009ddd5) |
| NCO, unit 0 | 2 | 179.76 MHz | 172.77 MHz (commit 009ddd5) |
| Register block | 1 | 185.94 MHz | 180.60 MHz |
| Register block | 2 | 183.05 MHz | 185.84 MHz |

```
make -C tb/unit/nco ooc UNIT=0 OOC_SEED=1 OOC=$PWD/build/nco/ooc_unit0_full_seed1   # and seed 2
# register block: the commands of runs/ooc/regs.md, reading rtl/alloc_tag.sv and
# rtl/copy_register.sv as well, seeds 1 and 2
```

With the index flags alone (before `prefix_full`), the NCO reached only
161.84 and 158.45 MHz out of context, its worst path then running from
`prefix_symbol` and `prefix_next` through `prefix_whole` and `take_entry`
into the entry register's reset; `prefix_full` was added for that.

The fold multiplier route of seed 3 and the estimator paths are not
changed; they depend on where the placer puts the multiplier and the
builder, and the next place and route shows whether they lead.

## Not checked

Hold on the routed whole design is bounded by scripts/check_timing.py only,
as in every run. Units 1 and 2 of the NCO were not run out of context.

# Twelfth place and route: the four seeds of the release run of 9bbfecd

The release run of commit 9bbfecd (runs/release/09-release.md) placed and
routed the netlist with the registered index decodes, `prefix_full` and
`held_next` (runs/pnr/11-release-seeds.md) on the four seeds side by side,
with the committed command (`make pnr-seeds`: static placer, `edges`
floorplan, 3,300 s limit per seed).

| Seed | local_clk, d4f4a57 (MHz) | local_clk, 9bbfecd (MHz) | loop_clk | radio | spi |
|---|---|---|---|---|---|
| 1 | 121.89 | 118.57 | 90.15 | 139.86 | 133.44 |
| 2 | 113.16 | not routed: stopped by the 3,300 s limit with 162 overused wires | | | |
| 3 | 117.74 | 120.19 | 97.45 | 151.13 | 145.14 |
| 4 | 117.11 | 119.57 | 101.61 | 159.62 | 148.99 |

The local clock's target is 122.94 MHz (8.134 ns), which no seed meets.
The radio, loop and SPI clocks meet theirs on every routed seed. On seeds
1, 3 and 4 the hold bound is positive in every domain (worst 0.513 ns),
every crossing net is within 8.13 ns (worst 3.75 ns, local to spi), every
reset assertion within 16.27 ns (worst 11.30 ns, loop to local) and the
Gray pointer skew at most 0.683 ns of 1.2 ns.

## What changed

None of the paths that the fixes aimed at leads any more: the decode of
the stage index into the NCO's tag and take-up (seeds 1 and 4 of d4f4a57)
and the increment of `current_subframe` (seed 2) are gone from the worst
lists, and the window fold's output registers, which led d4f4a57's seed 3, are
reached at 7.82 and 7.89 ns on seeds 1 and 4. The worst seed rose from 113.16 to
118.57 MHz and the best fell from 121.89 to 120.19 MHz: every worst path
is now inside a DMRS estimator, where the placement of each run decides
which one leads.

## Worst paths

Seed 1, 8.43 ns: path group 1's estimator reset copy drives 3.72 ns of
routing into the builder's start logic, which synthesis merged with the
reset, and on through the divider's done decode (1.74 ns and 1.92 ns hops)
into the builder's state register.

```
clk-to-q  0.40  g_path[1].estimator_reset.g_bit[0].flop
routing   3.72  -> g_path[1].u_estimator.builder_start_LUT4_C_1.D
routing   1.74  -> g_path[1].u_estimator.builder.divider.done_LUT4_C.D
routing   1.92  -> g_path[1].u_estimator.builder.path_zc_LUT4_A.D
routing   0.12  -> g_path[1].u_estimator.builder.state_TRELLIS_FF_Q_8.DI
```

Seed 3, 8.32 ns: path group 0's estimator finish state machine, from
`finish_state` through the decode of `finish_reading`, the lookup triggers
and `pipeline_idle` (2.26 ns and 1.79 ns hops) into the state register's
enable.

Seed 4, 8.36 ns: path group 2's estimator, the builder's operand `cm_b_re`
through two levels of the shared complex multiplier's operand select into
its MULT18X18D input (1.74 ns, 1.27 ns and 3.12 ns hops).

The next endpoints on the three seeds are the allocation table's `accept`
into the loaded flags' enable (8.31 ns on seed 1) and `commit_refused`
(8.25 ns on seed 4), whose commit request and subframe compare still sit in
front of the enable, and the register block's read select (8.09 ns on seed
4).

Counts from `python3 scripts/long_nets.py build/pnr/seed{1,3,4}/report.json`:
61,485, 60,995 and 60,388 local connections arrive after 2 ns on seeds 1, 3
and 4, one failing local path each (4, 7 and 4 routing hops).

## Seed 2

Seed 2 placed, and router1 was still working at the limit: 427,000 arcs
into the run, with 162 overused wires left and 463 s per thousand arcs at
the end. The log does not say where the overused wires lie, and the run was
not repeated with a longer limit, so where it stalls is not known. Seed 2
of d4f4a57 had routed within that run's 2,819 s.

## What a further attempt would change

The estimator out of context reached 162.76 MHz on unit 1, seed 1, below
the 163 MHz that leaves a third in hand, and its three paths above are what
limits the whole design now. A further attempt would give the estimator's
builder and finish machine their own registered copies of the reset that
act on the LSR pin only, register the shared multiplier's operand select a
clock ahead of the operands, and take the finish machine's enable from
one-clock state flags as its store and clear flags already are; in the
register block, register the commit request and its subframe compare
before `accept`. Each is a change inside one unit that keeps its latency.

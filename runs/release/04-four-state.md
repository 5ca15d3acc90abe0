# Four-state run in Icarus

The smoke case ran on the whole design in Icarus 13 at commit 149cad5 (every
unit in the top level, with the estimator written so that Icarus elaborates
it), checking every header and RE at the pins and, from the testbench's
windows in tb/top/README.md, that no control output and no baseband lane is
ever unknown after reset.

```
make -C tb/top fourstate
```

| Run | Result | Time |
|---|---|---|
| smoke on the design, four-state | passes, 28 symbols bit-exact, no unknown output in the windows | 1,171 s |
| smoke on the loopback with an unknown planted in RE 999 of symbol 5 | fails as intended (3 errors), so the check is seen to fail | 41 s |

Two earlier attempts failed and led to fixes. The first stopped with MISO
unknown in the turnaround of the first SPI read, because the SPI frame flops
are held in reset while CS_N is high, which a simulator only sees as an edge
at the end of the first frame; they now carry their power-up value
(279158d). The second stopped at elaboration, because Icarus refused three
constructs in the DMRS estimator, which 149cad5 rewrote without changing the
logic. Only the smoke case was run in four-state; the other cases ran in
Verilator.

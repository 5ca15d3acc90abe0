# Clock crossings of the whole design

The structural crossing check traced every input of every clocked cell of the
synthesized netlist of commit 88933de (the whole design) back to its clocked
sources and matched each crossing against flow/crossings.yaml.

```
make synth
python3 scripts/check_cdc.py build/synth/dfc_top.json --rules flow/crossings.yaml
```

| Rule | From | To | Crossing bits |
|---|---|---|---|
| level and toggle synchronizers | any | any | 31 |
| reset assertion | any | any | 241 |
| radio lanes into the capture cells | pad | radio | 5 |
| SPI data in | pad | spi | 4 |
| receiver FIFO memory | radio | local | 86 |
| estimator mailbox memory and held words | local | loop | 797 |
| schedule buffer and held transfer | loop | local | 85 |
| SPI write word and address | spi | local | 62 |
| SPI read word, loaded after the turnaround | local | spi | 32 |

All 1,343 crossing bits matched a rule and the check passed in 3 minutes. The
first version of the rules, which named only the synchronizers, failed on
1,312 unlisted bits, which is how the list was built and how the check was
seen to fail.

The check is structural. The routed delay of each crossing and the skew of
the receiver FIFO's Gray pointers are checked from nextpnr's report by
scripts/check_timing.py, whose figures are in the place and route records.
The held-word and memory crossings rely on their data being stable before the
toggle that announces it is seen on the far side; the toggles themselves
cross through the synchronizers in the first row. The dual-clock block RAMs
are matched by name, because the script cannot tell from the cell which port
clock a 36-bit wide mapping uses for each data pin.

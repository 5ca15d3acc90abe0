# catawba-dfc

Uplink Doppler compensator for a trackside LTE small cell on high-speed
rail. The design sits between the radio unit and the baseband of a
two-antenna LTE 20 MHz cell on an ECP5 LFE5U-85F-8 (CABGA381). Five tracked
users each get a Doppler-corrected path (NCO phase ramp before a 2048-point
FFT, inter-carrier cleanup after it), a sixth path is uncorrected, a mapper
forwards one resource grid to the baseband, and a loop engine tracks each
user's offset and rate from its DMRS symbols. A bit-exact Python model is the
reference for every RTL result and every error figure.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the design, link frames, arithmetic, latency, allocation |
| doc/interface.rst | ports, SPI frame, registers |
| doc/pins_and_clocks.rst | pin and bank plan, clocks, resets, crossings, I/O budgets |
| doc/model.rst | the model, case files and vector formats |
| doc/design_review.rst | review findings, fixes and the test that covers each |

## Test command

    bash .ci/run

installs what the checks use and runs `make ci`, which prints one line per
check and a closing summary.

## Status

This section says what is met and what is open, each figure with the commit
and run that made it.

| Item | State |
|---|---|

## Known issues


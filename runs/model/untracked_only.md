# Untracked users only

Command: `cd model && python3 -m dfcmodel.studies.untracked_only`

Revision: ad022b4 with uncommitted model or case files

With no tracked user, the loop engine writes zero entries for paths 0 to 4
and path 5 carries every RE. The case ``doppler_untracked`` is run once with the
loop schedule and once with the host schedule, and the link symbols (headers
and RE words) of the two runs are **identical**. Each untracked user's SNR on
the link is compared with a floating-point FFT of the same samples with only
the half-subcarrier shift removed, which shows that the restarting
half-subcarrier ramp costs nothing. A Doppler offset on an untracked user is
not corrected by design, so the train user's SNR is low in both columns.

| user  | offset (Hz) | SNR, loop schedule (dB) | SNR, floating-point FFT (dB) | difference (dB) |
|-------|-------------|-------------------------|------------------------------|-----------------|
| still | 0           | 29.92                   | 29.92                        | 0.00            |
| slow  | 0           | 30.05                   | 30.05                        | 0.00            |
| train | 1500        | -14.35                  | -14.35                       | 0.00            |

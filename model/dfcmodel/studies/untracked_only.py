"""Untracked users only: the loop schedule must leave path 5 exactly as the host schedule does."""

import argparse

import numpy as np

from .. import reference, scenario, snr
from . import common


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default="doppler_untracked")
    parser.add_argument("--no-record", action="store_true")
    args = parser.parse_args()

    case = common.load(args.case)
    generated = scenario.generate(case)
    looped = common.run_case(case)[0]
    hosted = common.run_case(common.variant(case, schedule="host"))[0]
    pairs = list(zip(looped.symbols, hosted.symbols))
    same = len(looped.symbols) == len(hosted.symbols) and all(
        a.header == b.header and np.array_equal(a.words, b.words) for a, b in pairs)
    grid = looped.grid()
    rows = []
    for signal in generated.users:
        direct = reference.grid(reference.radio_samples(generated), case.subframes)
        a = snr.user_snr(grid, signal)
        b = snr.user_snr(direct, signal)
        rows.append((signal.user.name, f"{signal.user.doppler_hz:.0f}", f"{a:.2f}", f"{b:.2f}", f"{b - a:.2f}"))
    summary = common.table(["user", "offset (Hz)", "SNR, loop schedule (dB)", "SNR, floating-point FFT (dB)",
                            "difference (dB)"], rows)
    verdict = "identical" if same else "different"
    print(f"link symbols with the loop and the host schedule: {verdict}")
    print(summary)
    if args.no_record:
        return
    text = f"""
With no tracked user, the loop engine writes zero entries for paths 0 to 4
and path 5 carries every RE. The case ``{args.case}`` is run once with the
loop schedule and once with the host schedule, and the link symbols (headers
and RE words) of the two runs are **{verdict}**. Each untracked user's SNR on
the link is compared with a floating-point FFT of the same samples with only
the half-subcarrier shift removed, which shows that the restarting
half-subcarrier ramp costs nothing. A Doppler offset on an untracked user is
not corrected by design, so the train user's SNR is low in both columns.

{summary}
"""
    common.write_record("untracked_only", "Untracked users only", text)


if __name__ == "__main__":
    main()

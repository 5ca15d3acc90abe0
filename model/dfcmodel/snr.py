"""SNR of a user's data REs after one least-squares gain per slot and antenna."""

import math

import numpy as np

SLOTS = ((0, 7), (7, 14))
EXTENDED_SLOTS = ((0, 6), (6, 12))


def slot_terms(received, reference, mask, extended=None):
    """Signal and error energy per subframe, slot and antenna.

    received and reference are (2, subframes, 14, 1200) complex and mask is
    (subframes, 14, 1200), True on the user's data REs. extended gives the
    prefix mode of each subframe, whose slots are symbols 0 to 5 and 6 to 11
    in extended CP. Returns two arrays (subframes, 2 slots, 2 antennas).
    """
    subframes = mask.shape[0]
    signal = np.zeros((subframes, 2, 2))
    error = np.zeros((subframes, 2, 2))
    for j in range(subframes):
        slots = EXTENDED_SLOTS if extended is not None and extended[j] else SLOTS
        for slot, (low, high) in enumerate(slots):
            used = mask[j, low:high]
            if not used.any():
                continue
            for antenna in range(2):
                y = received[antenna, j, low:high][used]
                s = reference[antenna, j, low:high][used]
                gain = np.vdot(s, y) / np.vdot(s, s)
                signal[j, slot, antenna] = np.sum(np.abs(gain * s) ** 2)
                error[j, slot, antenna] = np.sum(np.abs(y - gain * s) ** 2)
    return signal, error


def snr_db(signal, error):
    total_error = float(np.sum(error))
    if total_error == 0.0:
        return math.inf
    return 10 * math.log10(float(np.sum(signal)) / total_error)


def user_snr(received, user_signal, subframes=None):
    """SNR in dB of one user over the given subframe indices (all by default)."""
    mask = user_signal.data_mask
    reference = user_signal.received
    extended = getattr(user_signal, "extended", None)
    if subframes is not None:
        mask = mask[list(subframes)]
        reference = reference[:, list(subframes)]
        received = received[:, list(subframes)]
        if extended is not None:
            extended = extended[list(subframes)]
    signal, error = slot_terms(received, reference, mask, extended)
    return snr_db(signal, error)

#!/usr/bin/env python3
# =============================================================================
# pilot_restart_chance.py : healthy-branch chance of three pilot failures
# =============================================================================
"""Usage: python3 scripts/pilot_restart_chance.py

Evaluates the Gaussian formula of the pilot quality test for a healthy
tracked symbol at the lowest carrier SNR of each modulation, on a flat
channel and on the reference two-path channel at E = 4, and prints the
chance q of one failure and q^3 of a run of three as a markdown table.
"""

import math

PAIRS = 49
PILOT_BOOST_DB = 1.55
LIMIT = 3

# lowest carrier SNR per modulation, and 3 dB below the operating points
POINTS = [
    ("QPSK",    5.0),
    ("16-QAM",  12.0 - 10 * math.log10(63 / 15)),
    ("64-QAM",  12.0),
    ("256-QAM", 12.0 + 10 * math.log10(255 / 63)),
    ("QPSK",    3.0),
]

CHANNELS = [("flat", 0.981), ("two-path", 0.94)]


def log10_tail(z):
    """log10 of the Gaussian upper tail Q(z), also far below double range."""
    if z < 30.0:
        return math.log10(0.5 * math.erfc(z / math.sqrt(2.0)))
    return (-z * z / 2.0 - math.log(z * math.sqrt(2.0 * math.pi))) / math.log(10.0)


def z_value(snr_db, cos_phi):
    pilot_snr = 10 ** ((snr_db + PILOT_BOOST_DB) / 10)
    mean = PAIRS * (pilot_snr * (2 * cos_phi - 1) - 1)
    spread = math.sqrt(PAIRS * (2 * pilot_snr * (3 - 2 * cos_phi) + 3))
    return mean / spread


def show(exponent):
    if exponent < -300:
        return "below 1e-300"
    mantissa = 10 ** (exponent - math.floor(exponent))
    return f"{mantissa:.1f}e{math.floor(exponent)}"


print("| Modulation | Carrier SNR | z, flat | q, flat | z, two-path | q, two-path | q^3, two-path |")
print("|---|---|---|---|---|---|---|")
for name, snr_db in POINTS:
    cells = []
    for _, cos_phi in CHANNELS:
        z = z_value(snr_db, cos_phi)
        cells += [f"{z:.2f}", show(log10_tail(z))]
    run = LIMIT * log10_tail(z_value(snr_db, CHANNELS[1][1]))
    print(f"| {name} | {snr_db:.2f} dB | " + " | ".join(cells) + f" | {show(run)} |")

# PAPR of typical symbols before and after the ACE iterations

import argparse
import math

import numpy as np

from ace_model import CARRIERS, DATA, OTHER, PILOT, RESERVED, process_symbol

CONSTELLATIONS = {
    0: ("QPSK", [1], 2),
    1: ("16-QAM", [1, 3], 10),
    2: ("64-QAM", [1, 3, 5, 7], 42),
    3: ("256-QAM", list(range(1, 16, 2)), 170),
}
PILOT_LEVEL = round(4096 * 4 / 3)
RESERVED_CARRIERS = (52, 161, 275, 388, 497, 610, 724, 801)


def level(odd, power):
    return round(4096 * odd / math.sqrt(power))


def make_symbol(rng, constellations, index, reserved_random=False, others=0):
    pilots = {0, CARRIERS - 1}
    pilots.update(range(3 * (index % 4), CARRIERS, 12))
    data_carriers = [c for c in range(CARRIERS) if c not in pilots and c not in RESERVED_CARRIERS]
    other_carriers = set(rng.choice(data_carriers, others, replace=False).tolist()) if others else set()

    cells = []
    for carrier in range(CARRIERS):
        if carrier in pilots:
            cells.append((PILOT, int(rng.choice([-1, 1])) * PILOT_LEVEL, 0))
        elif carrier in RESERVED_CARRIERS:
            value = rng.integers(-3000, 3001, 2) if reserved_random else (0, 0)
            cells.append((RESERVED, int(value[0]), int(value[1])))
        elif carrier in other_carriers:
            cells.append((OTHER, int(rng.integers(-8192, 8192)), int(rng.integers(-8192, 8192))))
        else:
            constellation = int(rng.choice(constellations))
            _, odd, power = CONSTELLATIONS[constellation]
            i = int(rng.choice(odd)) * int(rng.choice([-1, 1]))
            q = int(rng.choice(odd)) * int(rng.choice([-1, 1]))
            cells.append((DATA | constellation << 2, level(i, power), level(q, power)))
    return cells


def papr_db(cells):
    spectrum = np.zeros(4096, dtype=complex)
    for carrier, cell in enumerate(cells):
        spectrum[(carrier - 426) % 4096] = cell[1] + 1j * cell[2]
    power = np.abs(np.fft.ifft(spectrum)) ** 2
    return 10 * math.log10(power.max() / power.mean())


def study(clip_level, ext_limit, step_cap, symbols, seed):
    rng = np.random.default_rng(seed)
    print(f"clip level {clip_level}, extension limit {ext_limit}, step cap {step_cap}")
    print(f"{'symbol':>6} {'constellation':<13} {'before':>6} {'1 it':>6} {'2 it':>6} {'3 it':>6}  steps")
    drops = []
    all_steps = []
    for constellation, (name, _, _) in CONSTELLATIONS.items():
        for index in range(symbols):
            cells = make_symbol(rng, [constellation], index)
            row = [papr_db(cells)]
            for iterations in (1, 2, 3):
                out, steps = process_symbol(cells, iterations, clip_level, ext_limit, step_cap)
                row.append(papr_db(out))
            drops.append(row[0] - row[3])
            all_steps += steps
            figures = " ".join(f"{value:6.2f}" for value in row)
            print(f"{index:>6} {name:<13} {figures}  {' '.join(str(s) for s in steps)}")
    capped = sum(step == step_cap for step in all_steps)
    print(f"PAPR drop after 3 iterations: mean {np.mean(drops):.2f} dB, least {min(drops):.2f} dB, "
          f"{sum(d > 0 for d in drops)} of {len(drops)} symbols lower")
    print(f"steps: {len(set(all_steps))} distinct values from {min(all_steps)} to {max(all_steps)}, "
          f"{capped} of {len(all_steps)} at the cap")
    print()


SETTINGS = [
    (7400, 5734, 16384),
    (6600, 5734, 16384),
    (8200, 5734, 16384),
    (7400, 5734, 4096),
    (7400, 5734, 1024),
]

if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--symbols", type=int, default=3, help="symbols per constellation")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--reset-only", action="store_true")
    arguments = parser.parse_args()
    for setting in SETTINGS[:1] if arguments.reset_only else SETTINGS:
        study(*setting, arguments.symbols, arguments.seed)

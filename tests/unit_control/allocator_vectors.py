import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import prp_model as model

EVALUATIONS = 400


# Peaks are drawn near a few centres so that conflicts, covered peaks and
# repeated candidates are common.
def random_peaks(rng):
    centres = [rng.randrange(0, model.LAGS) for _ in range(6)]
    count = rng.randrange(0, model.PEAK_LIST_SIZE + 1)
    lags = set()
    while len(lags) < count:
        centre = rng.choice(centres)
        lags.add(min(max(centre + rng.randrange(-20, 21), 0), model.LAGS - 1))
    magnitudes = {lag: rng.choice([rng.randrange(1, 64), rng.randrange(1, 1 << 20), rng.randrange(1, 1 << 32)]) for lag in lags}
    peaks = sorted(lags, key=lambda lag: (-magnitudes[lag], lag))
    return [(lag, magnitudes[lag]) for lag in peaks]


def main():
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    lanes = [model.LaneState() for _ in range(model.LANES)]
    lines = []
    for _ in range(EVALUATIONS):
        lane = rng.randrange(model.LANES)
        margin = rng.choice([0x00, 0x10, 0x18, 0x20, rng.randrange(256)])
        count = rng.choice([0, 1, 2, 3, rng.randrange(16)])
        peaks = random_peaks(rng)
        strengths = [rng.choice([0, rng.randrange(1, 1 << 20), rng.randrange(1 << 32)]) if g.enable else 0
                     for g in lanes[lane].groups]
        lanes[lane] = model.allocate(lanes[lane], peaks, strengths, margin, count)
        state = lanes[lane]
        fields = [lane, margin, count, len(peaks)]
        fields += [lag for lag, _ in peaks] + [0] * (model.PEAK_LIST_SIZE - len(peaks))
        fields += [magnitude for _, magnitude in peaks] + [0] * (model.PEAK_LIST_SIZE - len(peaks))
        fields += strengths
        fields += [state.tap_assignment(), state.group_state_register()]
        lines.append(" ".join(format(value, "x") for value in fields))
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

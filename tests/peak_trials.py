#!/usr/bin/env python3
# Pass-1 peak rule trials

import argparse
import math
import multiprocessing
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "model"))
import dcr_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402

FIRST_SEED = 7000
RESET_RANGE = model.RESET_SETTINGS["VOTE_RANGE"]

# name, pitch from, pitch to, turn from, turn to (degrees, either sign), dark sites from, to, spread from,
# to, vote range, codes
FRAME_SETS = [
    ("upright 10 px, half dark, VOTE_RANGE 30 to 90", 10.0, 10.0, 0.0, 0.0, 0.5, 0.5, 0.8, 0.8,
     cases.vote_range(30, 90), 300),
    ("upright 10 px, half dark, VOTE_RANGE 30 to 84", 10.0, 10.0, 0.0, 0.0, 0.5, 0.5, 0.8, 0.8,
     cases.vote_range(30, 84), 300),
    ("upright 7 px, half dark, reset VOTE_RANGE", 7.0, 7.0, 0.0, 0.0, 0.5, 0.5, 0.8, 0.8, RESET_RANGE, 300),
    ("upright 7 px, 30 to 45% dark, reset VOTE_RANGE", 7.0, 7.0, 0.0, 0.0, 0.30, 0.45, 0.8, 0.8, RESET_RANGE, 300),
]
for low, high in ((0, 10), (10, 20), (20, 30), (30, 35), (35, 40), (40, 45)):
    FRAME_SETS.append(("turned %d to %d deg, 6 to 9 px, reset VOTE_RANGE" % (low, high), 6.0, 9.0, low, high,
                       0.5, 0.5, 0.6, 0.8, RESET_RANGE, 1000))
for low, high in ((30, 35), (35, 40), (40, 45)):
    FRAME_SETS.append(("turned %d to %d deg, 10 px, VOTE_RANGE 30 to 90" % (low, high), 10.0, 10.0, low, high,
                       0.5, 0.5, 0.6, 0.8, cases.vote_range(30, 90), 1000))
for low, high in ((0, 10), (10, 20), (20, 30), (30, 40), (40, 45)):
    FRAME_SETS.append(("turned %d to %d deg, 6 to 7 px, VOTE_RANGE 24 to 96" % (low, high), 6.0, 7.0, low, high,
                       0.5, 0.5, 0.6, 0.8, cases.vote_range(24, 96), 1000))

# The part-bin rule is the model's box rule, since the model has no single-bin rule. Every rule but one
# votes with the two shortest pairs of a bank, and that one with the two nearest in list order.
RULES = [
    ("single peak", range(0), (), True),
    ("part bins", model.SUBMULTIPLES, (), True),
    ("part bins and basis rounds", model.SUBMULTIPLES, model.BASIS_ROUNDS, True),
    ("both steps, two nearest in list order", model.SUBMULTIPLES, model.BASIS_ROUNDS, False),
]

# The last rule keeps both steps and sets the vote range to 0.8 to 1.4 pitches, which admits the
# neighbours alone.
NEIGHBOURS = "both steps, VOTE_RANGE of the neighbours"
RULES.append((NEIGHBOURS, model.SUBMULTIPLES, model.BASIS_ROUNDS, True))

STATUS_NAMES = {model.STATUS_NO_LATTICE: "no lattice", model.STATUS_SIZE: "size",
                model.STATUS_ORIENTATION: "orientation"}


# draw one code and decode it by every rule
def trial(job):
    frame_set, seed = job
    _, pitch_low, pitch_high, turn_low, turn_high, fill_low, fill_high, spread_low, spread_high, vote_word, _ = frame_set
    rng = random.Random(seed)
    look = dict(cases.HIGH)
    look["sigma"] = rng.uniform(spread_low, spread_high)
    pitch = rng.uniform(pitch_low, pitch_high)
    turn = rng.uniform(turn_low, turn_high) * rng.choice((-1, 1))
    fill = rng.uniform(fill_low, fill_high)
    o = seed % 8
    frame = cases.code_frame(seed, 16, pitch, turn, o, look, fill=fill)
    settings = {"CONTROL": 3, "DETECT": cases.detect_word(14, 60), "VOTE_RANGE": vote_word, "CODE_SIZE": 16}
    dots = model.detect(frame.draw(), settings)

    outcome = []
    for rule, parts, basis, shortest in RULES:
        model.SUBMULTIPLES = parts
        model.BASIS_ROUNDS = basis
        model.SHORTEST_FIRST = shortest
        if rule == NEIGHBOURS:
            settings = dict(settings, VOTE_RANGE=cases.vote_range(int(3.2 * pitch), int(math.ceil(5.6 * pitch))))
        result = model.decode(dots, settings, "A")
        decoded = result["status"] == model.STATUS_DECODED
        read = decoded and result["orientation"] == o and result["code"] == frame.code
        outcome.append((read, decoded and not read, result["status"]))
    return outcome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sets", help="only the frame sets whose name holds this text")
    args = parser.parse_args()
    print("16 x 16 codes, three passes, DETECT contrast 14 and strong 60, seeds %d on" % FIRST_SEED)
    print("%-52s %-40s %-12s %-6s %s" % ("frame set", "rule", "read", "wrong", "other statuses"))
    with multiprocessing.Pool(args.jobs) as pool:
        for frame_set in FRAME_SETS:
            if args.sets and args.sets not in frame_set[0]:
                continue
            count = frame_set[-1]
            jobs = [(frame_set, seed) for seed in range(FIRST_SEED, FIRST_SEED + count)]
            outcomes = pool.map(trial, jobs, chunksize=8)

            # tally each rule
            for k, (rule, _, _, _) in enumerate(RULES):
                read = sum(1 for outcome in outcomes if outcome[k][0])
                wrong = sum(1 for outcome in outcomes if outcome[k][1])
                others = {}
                for outcome in outcomes:
                    if not outcome[k][0] and not outcome[k][1]:
                        name = STATUS_NAMES[outcome[k][2]]
                        others[name] = others.get(name, 0) + 1
                listed = ", ".join("%s %d" % item for item in sorted(others.items())) or "-"
                print("%-52s %-40s %-12s %-6d %s" % (frame_set[0], rule, "%d of %d" % (read, count), wrong, listed),
                      flush=True)


if __name__ == "__main__":
    main()

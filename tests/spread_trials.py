#!/usr/bin/env python3
# Decode rates against dot spread, by the reference model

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

# code, N, passes, spread from, spread to, frames
ROWS = [
    ("R-1", 16, 1, 0.7, 0.8, 200),
    ("R-1", 16, 3, 0.4, 0.6, 200),
    ("R-1", 16, 3, 0.7, 0.8, 1000),
    ("R-1", 16, 3, 0.8, 0.9, 1000),
    ("R-1", 16, 3, 0.9, 1.2, 1000),
    ("R-1", 8, 3, 1.2, 1.5, 200),
    ("random", 16, 3, 0.4, 0.6, 400),
    ("random", 16, 3, 0.7, 0.8, 400),
    ("random", 16, 3, 0.9, 1.0, 400),
    ("random", 16, 3, 1.2, 1.5, 400),
    ("random", 8, 3, 1.2, 1.5, 400),
]


# draw one frame and decode it
def trial(job):
    code, size, passes, low, high, seed = job
    rng = random.Random(seed)
    look = dict(cases.HIGH)
    look["sigma"] = rng.uniform(low, high)
    o = rng.randrange(8)
    if code == "R-1":
        frame = cases.code_frame(seed, size, 6.11, 0.0, o, look, fill=0.6,
                                 vectors=((6.11, -0.11), (0.11, 6.11)))
        vote = (18, 36)
    else:
        pitch = rng.uniform(6.0, 16.0)
        angle = rng.uniform(-15.0, 15.0)
        turn = math.radians(angle)
        reach = 4 * pitch * (abs(math.cos(turn)) + abs(math.sin(turn)))
        frame = cases.code_frame(seed, size, pitch, angle, o, look)
        vote = (int(3 * pitch), int(reach * 1.15))

    # the vote range admits the row and column neighbours alone
    settings = {"CONTROL": passes, "DETECT": cases.detect_word(14, 60),
                "VOTE_RANGE": cases.vote_range(*vote), "CODE_SIZE": size}
    result = model.decode(model.detect(frame.draw(), settings), settings)
    decoded = result["status"] == model.STATUS_DECODED
    wrong = decoded and (result["code"] != frame.code or result["orientation"] != o)
    return decoded, wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    print("code    N   passes  spread, px  decoded          wrong bits")
    with multiprocessing.Pool(args.jobs) as pool:
        for index, (code, size, passes, low, high, count) in enumerate(ROWS):
            jobs = [(code, size, passes, low, high, 100000 * (index + 1) + k) for k in range(count)]
            outcomes = pool.map(trial, jobs, chunksize=8)
            decoded = sum(1 for outcome in outcomes if outcome[0])
            wrong = sum(1 for outcome in outcomes if outcome[1])
            print("%-7s %-3d %-7d %.1f to %.1f  %5d of %-6d  %d" % (code, size, passes, low, high, decoded, count, wrong),
                  flush=True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Cumberland-DCR test case generator

import argparse
import filecmp
import math
import os
import random
import shutil
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
import dcr_model as model  # noqa: E402

COMMAND = "python3 tests/gen_cases.py"
FLAG_STREAMED = 1

HIGH = {"background": 200, "depth": (150, 170), "noise": 3.0, "sigma": 0.8}
LOW = {"background": 150, "depth": (52, 58), "noise": 2.0, "sigma": 0.8}
DIM = {"background": 110, "depth": (50, 56), "noise": 1.5, "sigma": 0.8}


def vote_range(low, high):
    return low | (high << 16)


def detect_word(contrast, strong):
    return contrast | (strong << 8)


# Frames

class Frame:
    def __init__(self, beats, lines, spots, look=HIGH, seed=0):
        self.beats = beats
        self.lines = lines
        self.spots = spots
        self.look = look
        self.seed = seed
        self.code = None
        self.orientation = None
        self.lead_beats = 0
        self.extra_sof = None
        self.eol_on_eof = True
        self.note = ""
        self.sites = None
        self.pixels = None

    def draw(self):
        rng = random.Random(self.seed)
        width = 4 * self.beats
        background = self.look["background"]
        field = [[float(background)] * width for _ in range(self.lines)]
        for blob in self.spots:
            cx, cy, depth, sigma = blob[:4]
            reach = int(4 * sigma) + 1
            for y in range(max(0, int(cy) - reach), min(self.lines, int(cy) + reach + 1)):
                row = field[y]
                for x in range(max(0, int(cx) - reach), min(width, int(cx) + reach + 1)):
                    row[x] -= depth * math.exp(-((x - cx) ** 2 + (y - cy) ** 2) / (2 * sigma * sigma))
        noise = self.look["noise"]
        pixels = []
        for row in field:
            if noise:
                pixels.append([min(255, max(0, int(round(v + rng.gauss(0.0, noise))))) for v in row])
            else:
                pixels.append([min(255, max(0, int(round(v)))) for v in row])
        self.pixels = pixels
        return pixels


def spot(rng, x, y, look, expected=True):
    low, high = look["depth"]
    return (x, y, rng.uniform(low, high), look.get("sigma", 1.0), expected)


def code_frame(seed, size, pitch, angle, o, look, margin=6.0, fill=0.5, vectors=None):
    rng = random.Random(seed)

    # draw a payload whose box spans the whole code
    while True:
        bits = [1 if rng.random() < fill else 0 for _ in range((size - 1) ** 2)]
        code = model.make_code(size, bits)
        edges = [code[0], code[size - 1], [row[0] for row in code], [row[size - 1] for row in code]]
        if all(any(edge) for edge in edges):
            break
    grid = model.orient(code, o)

    # place the sites
    turn = math.radians(angle)
    a = (pitch * math.cos(turn), pitch * math.sin(turn))
    b = (-pitch * math.sin(turn), pitch * math.cos(turn))
    if vectors:
        a, b = vectors
    sites = []
    for r in range(size):
        for c in range(size):
            if grid[r][c]:
                sites.append((c * a[0] + r * b[0], c * a[1] + r * b[1]))
    corners = [(c * a[0] + r * b[0], c * a[1] + r * b[1]) for r in (0, size - 1) for c in (0, size - 1)]
    left = min(p[0] for p in corners)
    top = min(p[1] for p in corners)
    right = max(p[0] for p in corners)
    bottom = max(p[1] for p in corners)
    shift_x = margin - left + rng.random()
    shift_y = margin - top + rng.random()
    beats = max(2, int(math.ceil((right - left + 2 * margin + 1) / 4.0)))
    lines = max(5, int(math.ceil(bottom - top + 2 * margin + 1)))
    spots = [spot(rng, x + shift_x, y + shift_y, look) for x, y in sites]

    frame = Frame(beats, lines, spots, look, seed)
    frame.code = code
    frame.orientation = o
    frame.note = "N %d pitch %.2f angle %+.1f o %d" % (size, pitch, angle, o)
    frame.sites = (a, b, shift_x, shift_y)
    return frame


# Checks while generating

def match_spots(frame, found):
    hits = [0] * len(frame.spots)
    extra = 0
    for dot in found:
        x = dot["xc"] + dot["qx"] / 4.0
        y = dot["yc"] + dot["qy"] / 4.0
        best = None
        for k, s in enumerate(frame.spots):
            distance = math.hypot(s[0] - x, s[1] - y)
            if distance < 1.25 and (best is None or distance < best[0]):
                best = (distance, k)
        if best is None:
            extra += 1
        else:
            hits[best[1]] += 1
    missing = sum(1 for k, s in enumerate(frame.spots) if s[4] and hits[k] == 0)
    twice = sum(1 for h in hits if h > 1)
    unwanted = sum(1 for k, s in enumerate(frame.spots) if not s[4] and hits[k])
    return missing, twice, extra, unwanted


def boundary_cases(dots, result):
    found = []
    flat = sum(1 for dot in dots["found"][:model.LIST_DOTS] if dot["den"] == 0)
    if flat:
        found.append("%d dots with no darkness for the offset" % flat)
    if result.get("matrix"):
        x0, y0, _ = result["points"][0]
        edge = 0
        for x, y, _ in result["points"]:
            for remainder in model.site_remainders(result["matrix"], x - x0, y - y0):
                if abs(remainder) == 1 << 18:
                    edge += 1
        if edge:
            found.append("%d site remainders on the lattice limit" % edge)
    return found


class Case:
    def __init__(self, name, settings, flags=0):
        self.name = name
        self.settings = settings
        self.flags = flags
        self.frames = []
        self.must_decode = False
        self.report = None
        self.purpose = ""


def register_block(result):
    words = result["words"]
    block = [len(words)] + words + [0] * (9 - len(words))
    block += [result["registers"][name] for name in model.REPORTED]
    return block


# add up the decode steps
# The schedule files of the specification's own cases are locked, so pass 1's part bins and basis
# rounds are left out here too, and the testbench's tolerance covers them.
def schedule(result, count):
    cycles = 0
    for record in result["passes"]:
        cycles += 512 + count + 3 + record["second_cycles"] + 600
    if "det" in result:
        cycles += 512
    if "box" in result:
        cycles += count + 8
        if result["status"] != model.STATUS_SIZE:
            cycles += 320
    return cycles


def beats_of(frame):
    width = frame.beats
    beats = []
    for k in range(frame.lead_beats):
        beats.append((0, k & 1, 0, 0x5a5a5a5a))
    pixels = frame.pixels
    for y in range(frame.lines):
        row = pixels[y]
        for k in range(width):
            data = row[4 * k] | (row[4 * k + 1] << 8) | (row[4 * k + 2] << 16) | (row[4 * k + 3] << 24)
            sof = 1 if (y == 0 and k == 0) else 0
            if frame.extra_sof == (y, k):
                sof = 1
            last = y == frame.lines - 1 and k == width - 1
            eol = 1 if k == width - 1 and (frame.eol_on_eof or not last) else 0
            eof = 1 if last else 0
            beats.append((eof, eol, sof, data))
    return beats


def build_case(case, folder, verbose=True):
    os.makedirs(folder, exist_ok=True)
    settings = case.settings
    beats = []
    expect_a = []
    expect_b = []
    cycles = []
    dot_blocks = []
    summary = []
    warnings = 0

    for index, frame in enumerate(case.frames):
        if frame.pixels is None:
            frame.draw()
        dots = model.detect(frame.pixels, settings)

        # compare found dots with the drawn ones
        missing, twice, extra, unwanted = match_spots(frame, dots["found"])
        problems = missing + twice + extra + unwanted
        warnings += problems
        if problems:
            print("  WARNING %s frame %d: %d missing, %d found twice, %d extra, %d found outside the tested area"
                  % (case.name, index, missing, twice, extra, unwanted))

        result_a = model.decode(dots, settings, "A", sequence=index, list_number=index & 1)
        result_b = model.decode(dots, settings, "B", sequence=index, list_number=index & 1)

        # keep clear of rules that the specification leaves open
        edges = boundary_cases(dots, result_a) + boundary_cases(dots, result_b)
        if edges:
            raise SystemExit("%s frame %d: %s" % (case.name, index, ", ".join(edges)))
        expect_a += register_block(result_a)
        expect_b += register_block(result_b)
        cycles.append(schedule(result_a, dots["count"]))
        dot_blocks.append([(dots["count"] & 0x3FF) | ((1 if dots["list_full"] else 0) << 16)]
                          + dots["records"] + [0] * (512 - dots["count"]))
        beats += beats_of(frame)

        # confirm that a drawn code reads back
        if frame.code is not None and case.must_decode:
            good = (result_a["status"] == model.STATUS_DECODED
                    and result_a["orientation"] == frame.orientation
                    and result_a["code"] == frame.code)
            if not good:
                raise SystemExit("%s frame %d (%s) does not decode: status %d"
                                 % (case.name, index, frame.note, result_a["status"]))

        status = result_a["status"]
        line = "  %s frame %d: %d x %d beats, %d dots%s, status %d" % (
            case.name, index, frame.beats, frame.lines, dots["count"],
            " full" if dots["list_full"] else "", status)
        if "vector" in result_a["passes"][-1]:
            vector = result_a["passes"][-1]["vector"]
            line += ", a (%.3f, %.3f) b (%.3f, %.3f) px" % tuple(v / 64.0 for v in
                                                             (vector[0], vector[1], vector[2], vector[3]))
        if result_b["status"] != status:
            line += ", revision B status %d" % result_b["status"]
        if frame.note:
            line += ", " + frame.note
        if case.report:
            line += ", " + case.report(frame, result_a)
        if verbose:
            print(line)
        summary.append((index, frame.beats, frame.lines, dots["count"], dots["list_full"], status,
                        result_b["status"]))

    header = "// generated by %s, case %s\n" % (COMMAND, case.name)
    config = [
        settings["CONTROL"], settings["DETECT"], settings["VOTE_RANGE"], settings["CODE_SIZE"],
        len(case.frames), len(beats), case.flags, 0,
    ]
    write_words(os.path.join(folder, "config.hex"), header, config)
    with open(os.path.join(folder, "pixels.hex"), "w") as out:
        out.write(header)
        for eof, eol, sof, data in beats:
            out.write("%09x\n" % ((eof << 34) | (eol << 33) | (sof << 32) | data))
    write_words(os.path.join(folder, "expect.hex"), header, expect_a)
    write_words(os.path.join(folder, "expect_revb.hex"), header, expect_b)
    write_words(os.path.join(folder, "dots.hex"), header, [w for block in dot_blocks for w in block])
    write_words(os.path.join(folder, "schedule.hex"), header, cycles)
    return summary, len(beats), warnings


def write_words(path, header, words):
    with open(path, "w") as out:
        out.write(header)
        for word in words:
            out.write("%08x\n" % (word & 0xFFFFFFFF))


# Cases

def case_codes(name, size, pitches, angles, looks, vote_low, vote_high, seed):
    settings = {"CONTROL": 3, "DETECT": detect_word(14, 60),
                "VOTE_RANGE": vote_range(vote_low, vote_high), "CODE_SIZE": size}
    case = Case(name, settings)
    case.must_decode = True
    case.purpose = "one code a frame, pitch %s px, all eight orientations" % "/".join("%g" % p for p in sorted(set(pitches)))
    for o in range(8):
        frame = code_frame(seed + o, size, pitches[o % len(pitches)], angles[o % len(angles)], o,
                           looks[o % len(looks)])
        case.frames.append(frame)
    return case


def case_smallest():
    settings = {"CONTROL": 3, "DETECT": detect_word(20, 60),
                "VOTE_RANGE": vote_range(8, 16), "CODE_SIZE": 4}
    case = Case("smallest", settings, FLAG_STREAMED)
    case.purpose = "2 x 5 beat frame right after reset, then tiny frames back to back"
    look = {"background": 200, "depth": (150, 150), "noise": 1.0}
    rng = random.Random(500)

    # one dot in the only tested line
    case.frames.append(Frame(2, 5, [spot(rng, 3.0, 2.0, look)], look, 501))

    # two dots three pixels apart, a bank 0 vote only
    case.frames.append(Frame(2, 5, [spot(rng, 2.0, 2.0, look), spot(rng, 5.0, 2.0, look)], look, 502))

    # nothing
    case.frames.append(Frame(2, 5, [], look, 503))

    # square of four dots at a pitch of three pixels
    square = [spot(rng, x, y, look) for y in (2.0, 5.0) for x in (2.0, 5.0)]
    case.frames.append(Frame(2, 8, square, look, 504))

    # last centre of a line and a dot outside the tested columns
    case.frames.append(Frame(3, 5, [spot(rng, 9.0, 2.0, look), spot(rng, 1.0, 2.0, look, False)], look, 505))

    # eof without eol
    frame = Frame(2, 6, [spot(rng, 4.0, 3.0, look)], look, 506)
    frame.eol_on_eof = False
    case.frames.append(frame)
    return case


def case_empty():
    settings = {"CONTROL": 3, "DETECT": detect_word(20, 60),
                "VOTE_RANGE": vote_range(24, 72), "CODE_SIZE": 16}
    case = Case("empty", settings)
    case.purpose = "frames without dots: flat, noisy, faint, bright and edge dots"
    rng = random.Random(600)

    # flat and noisy backgrounds
    case.frames.append(Frame(8, 8, [], {"background": 180, "depth": (0, 0), "noise": 0.0}, 601))
    case.frames.append(Frame(24, 24, [], {"background": 128, "depth": (0, 0), "noise": 3.0}, 602))

    # faint dots below the contrast threshold
    faint = {"background": 160, "depth": (25, 28), "noise": 1.0}
    spots = [spot(rng, 8.0 + 9 * c + rng.random(), 8.0 + 9 * r + rng.random(), faint, False)
             for r in range(3) for c in range(8)]
    case.frames.append(Frame(20, 32, spots, faint, 603))

    # bright dots, never minima
    bright = {"background": 60, "depth": (-150, -150), "noise": 2.0}
    spots = [(8.0 + 8 * c, 10.0 + 8 * r, -150, 1.0, False) for r in range(2) for c in range(6)]
    case.frames.append(Frame(16, 28, spots, bright, 604))

    # dark dots only where windows would leave the frame
    edge = {"background": 200, "depth": (150, 150), "noise": 1.0}
    spots = [(1.0, 1.0, 150, 1.0, False), (14.0, 0.0, 150, 1.0, False), (30.0, 6.0, 150, 1.0, False),
             (0.0, 9.0, 150, 1.0, False), (20.0, 13.0, 150, 1.0, False)]
    frame = Frame(8, 14, spots, edge, 605)
    frame.eol_on_eof = False
    case.frames.append(frame)
    return case


def case_hist():
    settings = {"CONTROL": 1, "DETECT": detect_word(20, 60),
                "VOTE_RANGE": vote_range(36, 72), "CODE_SIZE": 16}
    case = Case("hist", settings)
    case.purpose = "votes to both halves of one histogram word at gaps of 1 to 4 dots"
    look = {"background": 200, "depth": (150, 150), "noise": 1.5}

    # Each spacing in pixels becomes the pass 1 bin of its vote, so spacings 2k and 2k+1 hit both
    # halves of one histogram word. Sequences put 0 to 3 other votes between the two halves. Rows
    # stay under 32 dots so that every dot also sees the one above it.
    for index, even in enumerate((10, 12, 14, 16)):
        odd = even + 1
        others = [s for s in (10, 12, 14, 16) if s != even]
        pattern = [even, odd]
        for gap in range(1, 4):
            pattern += [even] + others[:gap] + [odd]
            pattern += [odd] + others[:gap] + [even]
        pattern += [even, odd]
        rng = random.Random(700 + index)
        xs = [6.0]
        for step in pattern:
            xs.append(xs[-1] + step)
        rows = 4
        spots = [spot(rng, x, 6.0 + 12 * r, look) for r in range(rows) for x in xs]
        beats = int(math.ceil((xs[-1] + 7) / 4.0))
        frame = Frame(beats, 6 + 12 * (rows - 1) + 7, spots, look, 710 + index)
        frame.note = "bins %d and %d of one word" % (even, odd)
        case.frames.append(frame)
    case.report = half_word_gaps
    return case


def half_word_gaps(frame, result):
    gaps = {}
    last = {}
    for n, bin_index in result["passes"][0]["events"][0]:
        word = bin_index >> 1
        if word in last and last[word][1] != bin_index:
            gap = n - last[word][0]
            gaps[gap] = gaps.get(gap, 0) + 1
        last[word] = (n, bin_index)
    return "half-word vote gaps " + " ".join("%d:%d" % item for item in sorted(gaps.items()))


def case_workload():
    settings = {"CONTROL": 3, "DETECT": detect_word(14, 60),
                "VOTE_RANGE": vote_range(18, 34), "CODE_SIZE": 16}
    case = Case("workload", settings, FLAG_STREAMED)
    case.purpose = "full 512-dot lists, three passes, streamed, for decode_cycles"
    case.must_decode = True
    for index, (extra, o, angle) in enumerate(((0, 0, 0.0), (30, 5, 1.5), (0, 3, -1.0), (12, 6, 0.5))):
        frame = code_frame(800 + index, 16, 6.0, angle, o, HIGH)
        a, b, shift_x, shift_y = frame.sites
        rng = random.Random(810 + index)

        # fill the list with an off-lattice field below the code
        count = len(frame.spots)
        wanted = 512 - count + extra
        clutter = []
        r = 0
        while len(clutter) < wanted:
            for c in range(16):
                if len(clutter) < wanted:
                    i = c + 0.5
                    j = 18.5 + r
                    clutter.append(spot(rng, shift_x + i * a[0] + j * b[0], shift_y + i * a[1] + j * b[1], HIGH))
            r += 1
        frame.spots += clutter
        bottom = max(s[1] for s in frame.spots)
        frame.lines = int(math.ceil(bottom + 7))
        right = max(s[0] for s in frame.spots)
        frame.beats = max(frame.beats, int(math.ceil((right + 7) / 4.0)))
        frame.note += ", %d code dots, %d off-lattice" % (count, len(clutter))
        case.frames.append(frame)
    return case


# Each dark site of this code has a dark site on its left, or one above it with at most ten dark sites
# between them in raster order, so that the site above stays within VOTE_DEPTH dots when every site
# carries two dots.
SLOWEST_GRID = (
    "###########.....",
    "#.#.#.##..#.....",
    "###.####..###...",
    "#.###.###.###...",
    "##.##.#.#..####.",
    "####..#.##..#.##",
    "##.#..#####...##",
    "##.####.##......",
    "#..#..########..",
    "#..###.##.#..###",
    "####.#....#####.",
    "##.#######...###",
    ".###.###.##..##.",
    "..##.#######.###",
    "...##.##.###.###",
    "...##.##.###..#.",
)


# Dot 0 has no pair and dot 1 only one, so a full list takes at most 510 second vote cycles a pass.
def second_cycles(frame, result):
    counts = [record["second_cycles"] for record in result["passes"]]
    dots = len(result["points"])
    if dots != model.LIST_DOTS or len(counts) != 3 or min(counts) < dots - 2:
        raise SystemExit("slowest: %d dots, second vote cycles %s" % (dots, counts))
    return "second vote cycles %s" % " ".join(str(count) for count in counts)


def case_slowest():
    # A range of 6 to 16 px leaves out the 3 px within a pair and takes (3, 13) px, the longest pair
    # from the first row below the code to its last row.
    settings = {"CONTROL": 3, "DETECT": detect_word(14, 60),
                "VOTE_RANGE": vote_range(24, 64), "CODE_SIZE": 16}
    case = Case("slowest", settings)
    case.must_decode = True
    case.purpose = "full list in which all dots but the first two take a second vote cycle in each of three passes"
    case.report = second_cycles
    rng = random.Random(3000)
    grid = [[1 if mark == "#" else 0 for mark in row] for row in SLOWEST_GRID]

    # pair each dark site with a dot 3 px right of it, 0.3 site off the lattice
    # Both dots of the site on the left, or of the site above, then lie within 3 px of a or b from
    # either dot of the site, inside the vote window of every pass.
    spots = []
    for r in range(16):
        for c in range(16):
            if grid[r][c]:
                spots += [spot(rng, 6.0 + 10 * c + dx, 6.0 + 10 * r, HIGH) for dx in (0.0, 3.0)]
    code_dots = len(spots)

    # add rows of pairs from 1.3 sites below the code, the first pair under a dark site of its last row
    left = 6.0 + 10 * grid[15].index(1)
    y = 6.0 + 10 * 15 + 13
    for width in (11, 11, 11, 11, 11, 8):
        spots += [spot(rng, left + 10 * c + dx, y, HIGH) for c in range(width) for dx in (0.0, 3.0)]
        y += 10

    # fill the list with dots 3 px apart on the last tested line, ending on its last centre
    # The third dot lies between two pairs above it, because the window of pass 2 starts above 6 px.
    # The rows above leave 72 dots here, a line at whose end the dot FIFO holds 15 entries.
    steps = [0.0, 3.0, 6.625]
    while len(spots) + len(steps) < model.LIST_DOTS:
        steps.append(10.0 + 3 * (len(steps) - 3))
    spots += [spot(rng, left + step, y, HIGH) for step in steps]
    right = left + steps[-1]
    beats = int(math.ceil((right + 3) / 4.0))
    frame = move(Frame(beats, int(y) + 3, spots, HIGH, 3001), 4 * beats - 3 - right, 0.0)
    frame.code = grid
    frame.orientation = 0
    frame.note = "%d code dots, %d in pairs below, %d on the last line" % (
        code_dots, len(spots) - code_dots - len(steps), len(steps))
    case.frames.append(frame)
    return case


def move(frame, dx, dy, beats=None, lines=None):
    frame.spots = [(x + dx, y + dy) + tuple(rest) for x, y, *rest in frame.spots]
    if beats:
        frame.beats = beats
    if lines:
        frame.lines = lines
    return frame


def lattice_frame(seed, columns, rows, pitch, count, look=HIGH):
    rng = random.Random(seed)
    spots = []
    for r in range(rows + 1):
        for c in range(columns):
            if len(spots) < count:
                spots.append(spot(rng, 6.0 + pitch * c + rng.random() * 0.5, 6.0 + pitch * r + rng.random() * 0.5, look))
    right = max(s[0] for s in spots)
    bottom = max(s[1] for s in spots)
    frame = Frame(int(math.ceil((right + 7) / 4.0)), int(math.ceil(bottom + 7)), spots, look, seed)
    frame.note = "%d x %d lattice, %d dots drawn" % (columns, rows, count)
    return frame


def case_wide():
    settings = {"CONTROL": 3, "DETECT": detect_word(14, 60),
                "VOTE_RANGE": vote_range(18, 40), "CODE_SIZE": 5}
    case = Case("wide", settings)
    case.must_decode = True
    case.purpose = "lines of 1,024 pixels with a 5 x 5 code at the right end, middle and left end"

    # last column of the code on the last tested centre
    frame = code_frame(900, 5, 6.0, 0.0, 2, HIGH)
    right = max(s[0] for s in frame.spots)
    case.frames.append(move(frame, 1021.0 - math.floor(right) - (right - math.floor(right)), 0.0, beats=256))

    frame = code_frame(901, 5, 7.0, 10.0, 7, LOW)
    case.frames.append(move(frame, 480.0, 0.0, beats=256))

    frame = code_frame(902, 5, 6.5, -6.0, 4, DIM)
    case.frames.append(move(frame, -2.0, 0.0, beats=256))
    return case


def case_full():
    settings = {"CONTROL": 3, "DETECT": detect_word(14, 60),
                "VOTE_RANGE": vote_range(18, 34), "CODE_SIZE": 16}
    case = Case("full", settings)
    case.purpose = "lattices of 511, 512, 513 and 600 dots against the 512-dot list"
    case.frames.append(lattice_frame(1000, 32, 16, 6.0, 511))
    case.frames.append(lattice_frame(1001, 32, 16, 6.0, 512))
    case.frames.append(lattice_frame(1002, 32, 16, 6.0, 513))
    case.frames.append(lattice_frame(1003, 30, 20, 6.0, 600, LOW))
    return case


def case_dense():
    settings = {"CONTROL": 3, "DETECT": detect_word(20, 60),
                "VOTE_RANGE": vote_range(24, 72), "CODE_SIZE": 16}
    case = Case("dense", settings)
    case.purpose = "rows of dots 3 px apart, two dots a beat, last tested line dense"
    look = {"background": 200, "depth": (150, 160), "noise": 2.0, "sigma": 0.8}

    # Dots at x = 3k give beats with dots at pixels 0 and 3 every third beat, 4/3 dots a beat in all,
    # which is more than the list takes, so the FIFO fills within a line.
    for index, (beats, rows) in enumerate(((64, 6), (256, 2), (64, 7))):
        rng = random.Random(1100 + index)
        spots = []
        for r in range(rows):
            y = 4.0 + 6 * r
            for x in range(3, 4 * beats - 2, 3):
                spots.append(spot(rng, float(x), y, look))
        frame = Frame(beats, 4 + 6 * (rows - 1) + 3, spots, look, 1110 + index)
        frame.note = "%d rows of %d dots" % (rows, len(range(3, 4 * beats - 2, 3)))
        case.frames.append(frame)
    return case


def quarter_vectors(frame, result):
    vector = result["passes"][-1].get("vector")
    if vector is None or result["status"] != model.STATUS_DECODED:
        return "no vectors"
    rounded = [16 * ((v + 8) >> 4) for v in vector]
    matrix, _ = model.lattice_inverse(rounded[0], rounded[1], rounded[2], rounded[3])
    sites, box = model.transform(result["points"], matrix)
    spans = (box[1] - box[0] + 1, box[3] - box[2] + 1)
    on_lattice = len(sites)
    if spans == (16, 16):
        raise SystemExit("quarter-pixel vectors still decode %s" % frame.note)
    return "quarter-pixel vectors give a %d x %d box from %d sites" % (spans[0], spans[1], on_lattice)


def case_quarter():
    settings = {"CONTROL": 3, "DETECT": detect_word(14, 60),
                "VOTE_RANGE": vote_range(18, 36), "CODE_SIZE": 16}
    case = Case("quarter", settings)
    case.must_decode = True
    case.purpose = "a = (6.11, -0.11), b = (0.11, 6.11) px, wrong with quarter-pixel vectors"
    pitch = math.hypot(6.11, 0.11)
    angle = math.degrees(math.atan2(-0.11, 6.11))
    for index, (o, look) in enumerate(((0, HIGH), (6, LOW), (3, HIGH))):
        frame = code_frame(1200 + index, 16, pitch, angle, o, look, fill=0.6)
        frame.note = "N 16 a (6.11, -0.11) b (0.11, 6.11) o %d" % o
        case.frames.append(frame)
    case.report = quarter_vectors
    return case


def case_rowvote():
    settings = {"CONTROL": 3, "DETECT": detect_word(14, 60),
                "VOTE_RANGE": vote_range(30, 84), "CODE_SIZE": 16}
    case = Case("rowvote", settings)
    case.must_decode = True
    case.purpose = ("upright 16 x 16 code at 10 px with 20 px displacements in range; frame 1 ``PEAK_COUNT1`` "
                    "counts the two shortest pairs of each dot")
    case.report = row_bins
    for index, (o, look) in enumerate(((0, HIGH), (5, LOW))):
        case.frames.append(code_frame(1300 + index, 16, 10.0, 0.0, o, look, fill=0.7))
    return case


def row_bins(frame, result):
    bank = result["passes"][0]["banks"][0]
    return "pass 1 row votes %d at 10 px, %d at 20 px" % (bank[16 * 32 + 10], bank[16 * 32 + 20])


# decode again with a rule of pass 1 or of the vote passes switched off
def decode_with(frame, settings, parts, basis, shortest=True):
    saved = (model.SUBMULTIPLES, model.BASIS_ROUNDS, model.SHORTEST_FIRST)
    if not parts:
        model.SUBMULTIPLES = range(0)
    if not basis:
        model.BASIS_ROUNDS = ()
    model.SHORTEST_FIRST = shortest
    try:
        return model.decode(model.detect(frame.pixels, settings), settings, "A")
    finally:
        model.SUBMULTIPLES, model.BASIS_ROUNDS, model.SHORTEST_FIRST = saved


def pass1_peaks(result):
    return " ".join("%d/%d" % peak for peak in result["passes"][0]["peaks"])


# The basis rule stays on, so these frames need the part bins even with it.
def single_vectors(frame, result, settings):
    plain = decode_with(frame, settings, parts=False, basis=True)
    if plain["status"] == model.STATUS_DECODED:
        raise SystemExit("%s decodes without the part bins" % frame.note)
    return "pass 1 peaks %s, %s without the part bins" % (pass1_peaks(result), pass1_peaks(plain))


def double_case(name, pitch, vote_word, purpose):
    settings = {"CONTROL": 2, "DETECT": model.RESET_SETTINGS["DETECT"],
                "VOTE_RANGE": vote_word, "CODE_SIZE": 16}
    case = Case(name, settings)
    case.must_decode = True
    case.purpose = purpose
    case.report = lambda frame, result: single_vectors(frame, result, settings)

    # Half the sites are dark, so a dot's first two qualified pairs along a column are as often one
    # pitch as two pitches long. Seed 2000 doubles b by the single peak rule, seed 2037 both vectors.
    for seed in (2000, 2037):
        case.frames.append(code_frame(seed, 16, pitch, 0.0, seed % 8, HIGH, fill=0.5))
    return case


def case_double10():
    return double_case("double10", 10.0, vote_range(30, 90),
                       "upright code at 10 px, half its sites dark, with 20 px displacements in range")


def case_double7():
    return double_case("double7", 7.0, model.RESET_SETTINGS["VOTE_RANGE"],
                       "the codes of double10 at 7 px under the reset VOTE_RANGE, 14 px in range")


# Names the basis candidates that moved each bank's pass-1 peak, and checks that the frame decodes only
# with the basis rounds.
def basis_name(candidate):
    i, j, n = candidate
    text = "%sP %s %sQ" % ("" if i == 1 else "%d " % i, "+" if j > 0 else "-", "" if abs(j) == 1 else "%d " % abs(j))
    return text if n == 1 else "(%s) / %d" % (text, n)


def basis_moves(frame, result, settings):
    if result["status"] != model.STATUS_DECODED:
        raise SystemExit("%s does not decode" % frame.note)
    plain = decode_with(frame, settings, parts=True, basis=False)
    if plain["status"] == model.STATUS_DECODED:
        raise SystemExit("%s decodes without the basis rounds" % frame.note)
    banks = result["passes"][0]["banks"]
    start = plain["passes"][0]["peaks"]
    trace = []
    if model.basis_peaks(banks, start, trace) != result["passes"][0]["peaks"]:
        raise SystemExit("%s: the basis rounds do not give the decode's peaks" % frame.note)
    if not trace:
        raise SystemExit("%s: the basis rounds move no pass 1 peak" % frame.note)
    moves = ["round %d bank %d by %s" % (r + 1, number, basis_name(c)) for r, number, c in trace]
    return "pass 1 peaks %s, %s and status %d without the basis rounds, %s" % (
        pass1_peaks(result), pass1_peaks(plain), plain["status"], ", ".join(moves))


def case_turned():
    settings = dict(model.RESET_SETTINGS)
    case = Case("turned", settings)
    case.must_decode = True
    case.purpose = "16 x 16 codes turned 2 to 8 degrees whose pass-1 peaks lie on a sum or difference of the vectors"
    case.report = lambda frame, result: basis_moves(frame, result, settings)

    # At these angles a diagonal displacement such as a + b falls into the bank of the other vector and
    # can outvote it there. Seed 2102 puts bank 0's peak on a diagonal, 2110 and 2130 bank 1's on b - a
    # and a + b, and 2148 both peaks.
    for seed, pitch, angle, sigma in ((2102, 6.5, 8.0, 0.8), (2110, 6.0, -3.0, 0.7), (2130, 6.0, 2.2, 0.8),
                                      (2148, 7.0, -6.3, 0.6)):
        look = dict(HIGH, sigma=sigma)
        frame = code_frame(seed, 16, pitch, angle, seed % 8, look)
        frame.note += " sigma %.1f" % sigma
        case.frames.append(frame)
    return case


def angled_case(name, vote_word, purpose, draws, report=basis_moves):
    settings = dict(model.RESET_SETTINGS, VOTE_RANGE=vote_word)
    case = Case(name, settings)
    case.must_decode = True
    case.purpose = purpose
    case.report = lambda frame, result: report(frame, result, settings)
    for seed, pitch, angle, sigma in draws:
        look = dict(HIGH, sigma=sigma)
        frame = code_frame(seed, 16, pitch, angle, seed % 8, look)
        frame.note += " sigma %.1f" % sigma
        case.frames.append(frame)
    return case


# Of 40 seeds from each draw's start (2500, 2600, 2800 or 2900), 2 to 10 give a code that reads with the
# basis rounds but not with a single step to P + Q, P - Q or their halves by |dx| + |dy| of the bins,
# which ends in status size. The seeds below are among them. At 10 px, 34 and 40 of 40 seeds from 2950
# do so.
def case_angled():
    return angled_case("angled", model.RESET_SETTINGS["VOTE_RANGE"],
                       "16 x 16 codes turned 12 to 38 degrees whose pass-1 peaks span a multiple of the code's cell",
                       ((2500, 6.0, 12.0, 0.8), (2506, 6.5, -17.0, 0.7), (2603, 7.0, -24.0, 0.8),
                        (2504, 7.0, 31.0, 0.8), (2806, 6.0, -37.5, 0.7), (2902, 9.0, 38.0, 0.8)))


def case_angled10():
    return angled_case("angled10", vote_range(30, 90),
                       "16 x 16 codes at 10 px turned 37.5 and 38.5 degrees with 20 px displacements in range",
                       ((2950, 10.0, 37.5, 0.6), (2951, 10.0, -38.5, 0.7)))


# Checks that a frame does not decode when the two nearest pairs in list order vote.
def shortest_pairs(frame, result, settings):
    plain = decode_with(frame, settings, parts=True, basis=True, shortest=False)
    if plain["status"] == model.STATUS_DECODED:
        raise SystemExit("%s decodes with the two nearest pairs in list order" % frame.note)
    return "pass 1 peaks %s, %s and status %d with the two nearest pairs in list order" % (
        pass1_peaks(result), pass1_peaks(plain), plain["status"])


# Between 10 and 40 degrees a dot's nearest predecessors in the list often lie along longer lattice
# vectors such as 2a, a - b or 3a + b, which a range of 6 to 24 px admits. Every frame here reads with
# the two shortest pairs of each bank and ends in status size or orientation with the two nearest in
# list order.
def case_longrange():
    return angled_case("longrange", vote_range(24, 96),
                       "16 x 16 codes turned 13 to 39 degrees under a range of 6 to 24 px that need the two shortest pairs",
                       ((5817, 6.04, -13.4, 0.8), (6820, 6.99, 14.6, 0.78), (7578, 6.62, -26.2, 0.71),
                        (6829, 6.63, 27.5, 0.68), (7911, 6.61, 33.1, 0.6), (4939, 6.75, -38.6, 0.71)),
                       report=shortest_pairs)


# White frame with black pixels, each a dot of its own unless a centre is given
def part_peaks(frame, result):
    peaks = result["passes"][0]["peaks"]
    if peaks[1][0] != 16 * 32 + 4:
        raise SystemExit("parts: pass 1 bank 1 peak at bin %d" % peaks[1][0])
    bank = result["passes"][0]["banks"][1]
    peak_bin, count = model.find_peak(bank)
    taken = []
    for k in model.SUBMULTIPLES:
        part = (((peak_bin >> 5) - 16) // k + 16) * 32 + (peak_bin & 31) // k
        if 2 * model.candidate_box(bank, part)[2] >= count:
            taken.append(str(k))
    return "pass 1 bank 1 votes %d at 4 px, %d at 24 px, %d at 28 px, part boxes taken for k %s" % (
        bank[16 * 32 + 4], bank[16 * 32 + 24], bank[16 * 32 + 28], " ".join(taken))


def case_parts():
    settings = {"CONTROL": 3, "DETECT": detect_word(20, 60),
                "VOTE_RANGE": vote_range(16, 120), "CODE_SIZE": 4}
    case = Case("parts", settings)
    case.purpose = "a pass-1 peak at 7 times its vector, found by the part boxes of k = 5 to 7 in bank 1"
    case.report = part_peaks
    look = {"background": 200, "depth": (150, 150), "noise": 1.5}
    rng = random.Random(1900)

    # Pairs of dots 4 px apart, a pair every 28 px down one column. The lower dot of a pair votes 4 and
    # 28 px, the upper one 24 and 28 px, so 28 px peaks with twice the count at 4 px. Only the boxes of
    # k = 5 to 7 reach the 4 px bin. A row of dots 40 px to the right fills bank 0.
    spots = []
    for group in range(8):
        spots.append(spot(rng, 8.0, 6.0 + 28 * group, look))
        spots.append(spot(rng, 8.0, 10.0 + 28 * group, look))
    spots += [spot(rng, 48.0 + 10 * k, 100.0, look) for k in range(4)]
    frame = Frame(24, 220, spots, look, 1901)
    frame.note = "column of dot pairs"
    case.frames.append(frame)
    return case


# Part boxes of bank 1 whose order matters: the k = 7 box must be judged against the scanned peak.
def late_parts(frame, result):
    bank = result["passes"][0]["banks"][1]
    peak_bin, count = model.find_peak(bank)
    sums = {}
    for k in (6, 7):
        part = (((peak_bin >> 5) - 16) // k + 16) * 32 + (peak_bin & 31) // k
        sums[k] = model.candidate_box(bank, part)[2]
    final = result["passes"][0]["peaks"][1]
    if (peak_bin, count) != (16 * 32 + 30, 16) or final != (16 * 32 + 6, 8) or not count > 2 * sums[7] >= final[1]:
        raise SystemExit("part_late: bank 1 scanned %d/%d, boxes %s, final %d/%d" % (peak_bin, count, sums, *final))
    return "pass 1 bank 1 scanned 30 px with %d votes, k = 6 box %d, k = 7 box %d, final bin %d with %d" % (
        count, sums[6], sums[7], final[0] & 31, final[1])


def case_part_late():
    settings = {"CONTROL": 1, "DETECT": model.RESET_SETTINGS["DETECT"],
                "VOTE_RANGE": vote_range(8, 120), "CODE_SIZE": 4}
    case = Case("part_late", settings)
    case.purpose = "a bank 1 part box of k = 7 that holds half the k = 6 peak but not half the scanned one"
    case.report = late_parts

    # Two columns of dots 30 px apart give bank 1 16 votes at 30 px, eight pairs 6 px apart 8 votes at
    # 6 px and four pairs 4 px apart 4 votes at 4 px. The boxes of k = 4 to 6 take the 6 px bin, and
    # the k = 7 box (3 to 5 px) holds 4 votes, which is half of 8 but less than half of 16. Columns
    # 40 px apart share no pair in range. Three dots 20 px apart in a row fill bank 0.
    points = [(x, 4 + 30 * row) for x in (8, 48) for row in range(9)]
    points += [(88, 4 + 31 * pair + step) for pair in range(8) for step in (0, 6)]
    points += [(128, 4 + 40 * pair + step) for pair in range(4) for step in (0, 4)]
    points += [(170 + 20 * k, 100) for k in range(3)]
    frame = dark_pixels(56, 250, sorted(points, key=lambda point: (point[1], point[0])))
    frame.note = "columns of dots and dot pairs"
    case.frames.append(frame)
    return case


# Part boxes of bank 1 taken early and late. Every box must be read around the scanned peak, also after
# the box of k = 2 has moved the peak.
def early_parts(frame, result):
    bank = result["passes"][0]["banks"][1]
    peak_bin, count = model.find_peak(bank)
    half = model.candidate_box(bank, (((peak_bin >> 5) - 16) // 2 + 16) * 32 + (peak_bin & 31) // 2)[0]
    moved = []
    for k in range(4, 8):
        part = (((half >> 5) - 16) // k + 16) * 32 + (half & 31) // k
        moved.append(model.candidate_box(bank, part)[2])
    final = result["passes"][0]["peaks"][1]
    if ((peak_bin, count) != (16 * 32 + 30, 16) or half != 16 * 32 + 15 or final != (16 * 32 + 5, 8)
            or 2 * max(moved) >= count):
        raise SystemExit("part_early: bank 1 scanned %d/%d, k = 2 bin %d, final %d/%d"
                         % (peak_bin, count, half, *final))
    return "pass 1 bank 1 scanned 30 px with %d votes, parts of 15 px for k = 4 to 7 hold %s, final bin %d with %d" % (
        count, " ".join(str(total) for total in moved), final[0] & 31, final[1])


def case_part_early():
    settings = {"CONTROL": 1, "DETECT": model.RESET_SETTINGS["DETECT"],
                "VOTE_RANGE": vote_range(8, 120), "CODE_SIZE": 4}
    case = Case("part_early", settings)
    case.purpose = "bank 1 part boxes of k = 5 to 7 read around the scanned peak after the k = 2 box has moved it"
    case.report = early_parts

    # Two columns of dots 30 px apart give bank 1 16 votes at 30 px, eight pairs 15 px apart 8 votes at
    # 15 px and eight pairs 5 px apart 8 votes at 5 px. The box of k = 2 takes the 15 px bin first, and
    # the boxes of k = 5 to 7 then take the 5 px bin. The parts of 15 px for k = 4 to 7 lie at 2 and
    # 3 px and hold no votes, so boxes read around the moved peak would leave it at 15 px. Pairs 46 and
    # 36 px apart down a column share no pair in range. Three dots 20 px apart in a row fill bank 0.
    points = [(x, 4 + 30 * row) for x in (8, 48) for row in range(9)]
    points += [(x, 4 + 46 * pair + step) for x in (88, 128) for pair in range(4) for step in (0, 15)]
    points += [(x, 4 + 36 * pair + step) for x in (168, 208) for pair in range(4) for step in (0, 5)]
    points += [(100 + 20 * k, 220) for k in range(3)]
    frame = dark_pixels(56, 250, sorted(points, key=lambda point: (point[1], point[0])))
    frame.note = "columns of dots and dot pairs"
    case.frames.append(frame)
    return case


def dark_pixels(beats, lines, points, centres=None):
    frame = Frame(beats, lines, [(x, y, 255, 0.5, True) for x, y in (centres or points)], None)
    frame.pixels = [[255] * (4 * beats) for _ in range(lines)]
    for x, y in points:
        frame.pixels[y][x] = 0
    return frame


def basis_case(name, beats, lines, points, purpose, note):
    settings = {"CONTROL": 3, "DETECT": model.RESET_SETTINGS["DETECT"],
                "VOTE_RANGE": model.RESET_SETTINGS["VOTE_RANGE"], "CODE_SIZE": 6}
    case = Case(name, settings)
    case.purpose = purpose
    case.report = lambda frame, result: basis_moves(frame, result, settings)
    frame = dark_pixels(beats, lines, points)
    frame.note = note
    case.frames.append(frame)
    return case


def case_diagonal():
    # An upright 6 x 6 code at 7 px from (4, 4) with few row neighbours, so that bank 0 peaks on (7, 7).
    points = ((11, 4), (25, 4), (32, 11), (4, 18), (18, 18), (32, 18), (39, 18), (11, 25), (18, 25), (32, 25),
              (39, 25), (4, 32), (25, 32), (32, 32), (39, 32), (4, 39), (39, 39))
    return basis_case("diagonal", 12, 44, points, "upright 6 x 6 code at 7 px whose bank 0 peaks on the diagonal",
                      "17 black pixels")


def case_difference():
    # A 6 x 6 code with a = (7, -1) and b = (1, 7) px, whose bank 1 peaks on b - a.
    points = ((4, 9), (18, 7), (32, 5), (5, 16), (12, 15), (26, 13), (40, 11), (13, 22), (41, 18), (7, 30),
              (14, 29), (35, 26), (42, 25), (22, 35), (29, 34), (36, 33), (43, 32), (9, 44), (16, 43))
    return basis_case("difference", 13, 49, points, "6 x 6 code turned 8 degrees whose bank 1 peaks on b - a",
                      "19 black pixels")


def case_thirds():
    # A 6 x 6 code with a = (7, 3) and b = (-3, 7) px, whose banks peak on 2a - b and a + b.
    points = ((33, 10), (47, 16), (30, 17), (37, 20), (44, 23), (51, 26), (13, 18), (34, 27), (41, 30), (48, 33),
              (17, 28), (24, 31), (38, 37), (45, 40), (21, 38), (28, 41), (42, 47), (4, 39), (11, 42), (25, 48),
              (39, 54))
    return basis_case("thirds", 15, 59, points,
                      "6 x 6 code turned 23 degrees whose pass-1 peaks lie on 2a - b and a + b", "21 black pixels")


# code that black pixels on the sites c a + r b from the first site draw, read in orientation o
def pixel_code(points, size, a, b, o):
    det = a[0] * b[1] - a[1] * b[0]
    sites = []
    for x, y in points:
        c = (b[1] * x - b[0] * y) / det
        r = (a[0] * y - a[1] * x) / det
        sites.append((c, r))
    left = min(c for c, _ in sites)
    top = min(r for _, r in sites)
    grid = [[0] * size for _ in range(size)]
    for c, r in sites:
        column, row = round(c - left), round(r - top)
        if abs(c - left - column) > 1e-9 or abs(r - top - row) > 1e-9 or not (column < size and row < size):
            raise SystemExit("black pixel at site (%.2f, %.2f) is off the %d x %d lattice" % (c, r, size, size))
        grid[row][column] = 1
    return model.unorient(grid, o)


def case_sheared():
    settings = {"CONTROL": 3, "DETECT": model.RESET_SETTINGS["DETECT"],
                "VOTE_RANGE": vote_range(24, 96), "CODE_SIZE": 6}
    case = Case("sheared", settings)
    case.must_decode = True
    case.purpose = "6 x 6 code on a = (6, 4) and b = (-4, 6) px that decodes only when the two shortest pairs vote"
    case.report = lambda frame, result: shortest_pairs(frame, result, settings)

    # In list order a dot's two nearest predecessors in bank 0 lie mostly along a - b = (10, -2) and
    # 2a - b = (16, 2) px, so a gets 3 votes against 10 at a - b, too few for the basis round's P + Q.
    # With the two shortest pairs a gets 9 votes and the round takes it.
    points = ((24, 4), (36, 12), (42, 16), (54, 24), (26, 14), (32, 18), (16, 16), (22, 20), (40, 32), (46, 36),
              (18, 26), (24, 30), (30, 34), (36, 38), (14, 32), (20, 36), (26, 40), (4, 34), (22, 46))
    frame = dark_pixels(15, 59, points)
    frame.code = pixel_code(points, 6, (6, 4), (-4, 6), 5)
    frame.orientation = 5
    frame.note = "19 black pixels, o 5"
    case.frames.append(frame)
    return case


# Two rows of black pixels, the second under the first, in list order row by row.
def two_rows(first, second, spacing, drop):
    points = [(4 + spacing * k, 4) for k in range(first)]
    points += [(4 + spacing * k, 4 + drop) for k in range(second)]
    frame = dark_pixels((4 + spacing * (first - 1) + 8) // 4, 4 + drop + 5, points)
    frame.note = "rows of %d and %d black pixels %d px apart, %d px between the rows" % (first, second, spacing, drop)
    return frame, points


# bank and pass-1 bin of the pair of dot n with its predecessor in a lane, by the model's vote rule
def lane_pair(points, n, lane, settings):
    m = n - 1 - lane
    if m < 0:
        return None
    word = settings["VOTE_RANGE"]
    _, _, events, _ = model.vote_pass([points[m], points[n]], 1, word & 0x1FF, (word >> 16) & 0x1FF, None, "A")
    for bank in (0, 1):
        if events[bank]:
            return bank, events[bank][0][1]
    return None


def dot_votes(result, bank, n):
    return [bin_index for dot, bin_index in result["passes"][0]["events"][bank] if dot == n]


def check_order(name, result, drawn):
    if [(x, y) for x, y, _ in result["points"]] != [(4 * x, 4 * y) for x, y in drawn]:
        raise SystemExit("%s: the list does not hold the drawn dots in drawn order" % name)


# Row 2 dot t sees dot t - 1 of row 1, 6 px left and 5 px up, in lane 18. Only the diagonals lie in
# range, and both belong to bank 0.
BANK_LANE = 18


def far_bank(frame, result, settings, drawn):
    check_order("deep_bank", result, drawn)
    for t in range(1, BANK_LANE - 1):
        n = BANK_LANE + t
        pair = lane_pair(result["points"], n, BANK_LANE, settings)
        if pair is None or pair[0] != 0 or pair[1] not in dot_votes(result, 0, n):
            raise SystemExit("deep_bank: row 2 dot %d has no bank 0 vote from lane %d" % (t, BANK_LANE))
    if result["passes"][0]["events"][1]:
        raise SystemExit("deep_bank: bank 1 takes a vote")
    return "lane %d votes (6, 5) px in bank 0 for %d dots, bank 1 empty" % (BANK_LANE, BANK_LANE - 2)


def case_deep_bank():
    settings = {"CONTROL": 3, "DETECT": model.RESET_SETTINGS["DETECT"],
                "VOTE_RANGE": vote_range(40, 44), "CODE_SIZE": 16}
    case = Case("deep_bank", settings)
    case.purpose = "diagonal pairs 6 px across and 5 px down that lane %d must place in bank 0" % BANK_LANE
    frame, drawn = two_rows(BANK_LANE, BANK_LANE - 1, 6, 5)
    case.report = lambda frame, result: far_bank(frame, result, settings, drawn)
    case.frames.append(frame)
    return case


# Row 2 dot t sees row 1 dots t + 1, t and t - 1 in the three deepest lanes. All three pairs lie in
# bank 1, the upright one is the shortest, and the two diagonals tie.
def far_pick(frame, result, settings, drawn):
    check_order("deep_pick", result, drawn)
    depth = model.VOTE_DEPTH
    row = depth - 1
    upright = None
    for t in range(1, row - 1):
        n = row + t
        pairs = [lane_pair(result["points"], n, lane, settings) for lane in (depth - 3, depth - 2, depth - 1)]
        if any(pair is None or pair[0] != 1 for pair in pairs):
            raise SystemExit("deep_pick: row 2 dot %d lacks a bank 1 pair in the deepest lanes" % t)
        if dot_votes(result, 1, n) != [pairs[1][1], pairs[0][1]] or pairs[2][1] in pairs[:2]:
            raise SystemExit("deep_pick: row 2 dot %d does not vote lanes %d and %d" % (t, depth - 2, depth - 3))
        upright = pairs[1][1]
    peak = result["passes"][0]["peaks"][1]
    if peak[0] != upright:
        raise SystemExit("deep_pick: bank 1 pass 1 peak at bin %d" % peak[0])
    return "lanes %d and %d vote, lane %d does not, bank 1 pass 1 peak (0, 8) px with %d" % (
        depth - 2, depth - 3, depth - 1, peak[1])


def case_deep_pick():
    settings = {"CONTROL": 3, "DETECT": model.RESET_SETTINGS["DETECT"],
                "VOTE_RANGE": vote_range(32, 52), "CODE_SIZE": 16}
    case = Case("deep_pick", settings)
    depth = model.VOTE_DEPTH
    case.purpose = ("pairs 8 px up from lane %d that must outrank the longer diagonals of lanes %d and %d in the "
                    "pick" % (depth - 2, depth - 1, depth - 3))
    frame, drawn = two_rows(depth - 1, depth - 1, 5, 8)
    case.report = lambda frame, result: far_pick(frame, result, settings, drawn)
    case.frames.append(frame)
    return case


# Names the sums and differences of the pass-1 peaks that are shorter than a bank's peak by |dx| + |dy|
# of the bins and whose boxes are taken, but that the basis rounds leave out as longer.
def kept_peaks(frame, result, settings):
    if result["status"] != model.STATUS_DECODED:
        raise SystemExit("%s does not decode" % frame.note)
    banks = result["passes"][0]["banks"]
    peaks = result["passes"][0]["peaks"]
    start = decode_with(frame, settings, parts=True, basis=False)["passes"][0]["peaks"]
    trace = []
    model.basis_peaks(banks, start, trace)
    if trace or start != peaks:
        raise SystemExit("%s: the basis rounds move a pass 1 peak" % frame.note)
    refused = []
    for number in (0, 1):
        p = model.bin_vector(number, peaks[number][0])
        q = model.bin_vector(1 - number, peaks[1 - number][0])
        for sign, name in ((1, "P + Q"), (-1, "P - Q")):
            vector = (p[0] + sign * q[0], p[1] + sign * q[1])
            candidate, _ = model.candidate_bin(number, (8 * vector[0], 8 * vector[1]))
            if candidate is None or abs(vector[0]) + abs(vector[1]) >= abs(p[0]) + abs(p[1]):
                continue
            if 2 * model.candidate_box(banks[number], candidate)[2] >= peaks[number][1]:
                refused.append("bank %d %s (%d, %d) px against P (%d, %d) px" % (number, name, *vector, *p))
    if not refused:
        raise SystemExit("%s: no sum or difference is shorter by |dx| + |dy|" % frame.note)
    return "pass 1 peaks %s kept, basis rounds leave out %s" % (pass1_peaks(result), ", ".join(refused))


def case_steep():
    settings = {"CONTROL": 3, "DETECT": model.RESET_SETTINGS["DETECT"],
                "VOTE_RANGE": model.RESET_SETTINGS["VOTE_RANGE"], "CODE_SIZE": 6}
    case = Case("steep", settings)
    case.purpose = "6 x 6 code turned 39.9 degrees whose a + b is shorter than b by ``|dx| + |dy|``"
    case.report = lambda frame, result: kept_peaks(frame, result, settings)

    # Gray neighbours move each dot's centre off its black pixel.
    values = ((32, 9, 0), (31, 9, 180), (32, 8, 40), (37, 13, 0), (42, 18, 0), (43, 18, 180), (42, 17, 40),
              (53, 26, 0), (53, 27, 200), (22, 9, 0), (21, 9, 200), (22, 10, 200), (33, 18, 0), (32, 18, 40),
              (33, 19, 180), (38, 23, 0), (38, 22, 200), (43, 27, 0), (44, 27, 200), (43, 28, 200), (49, 32, 0),
              (48, 32, 40), (49, 31, 180), (28, 24, 0), (28, 23, 100), (34, 28, 0), (33, 28, 100), (39, 33, 0),
              (38, 33, 180), (39, 32, 40), (44, 37, 0), (18, 25, 0), (19, 25, 180), (18, 24, 40), (24, 29, 0),
              (23, 29, 100), (14, 30, 0), (13, 30, 200), (14, 29, 200), (19, 34, 0), (20, 34, 200), (19, 35, 200),
              (25, 39, 0), (24, 39, 40), (25, 38, 180), (30, 43, 0), (29, 43, 200), (30, 44, 200), (4, 31, 0),
              (4, 30, 200), (9, 35, 0), (10, 35, 200), (9, 36, 200), (15, 40, 0), (14, 40, 200), (15, 39, 200),
              (25, 49, 0), (26, 49, 180), (25, 48, 40))
    frame = dark_pixels(15, 59, [(x, y) for x, y, value in values if value == 0])
    for x, y, value in values:
        frame.pixels[y][x] = value
    black = sum(1 for _, _, value in values if value == 0)
    frame.note = "%d black and %d gray pixels" % (black, len(values) - black)
    case.frames.append(frame)
    return case


def widest_m(frame, result):
    ax, ay, bx, by = (model.signed16(v) for v in result["passes"][-1]["vector"])
    recip = (1 << 44) // result["det"]
    matrix = [(value * recip) >> 20 for value in (by, -bx, -ay, ax)]
    return "m %s" % " ".join(str(m) for m in matrix)


def case_wrap():
    settings = {"CONTROL": 3, "DETECT": model.RESET_SETTINGS["DETECT"],
                "VOTE_RANGE": 0x00780002, "CODE_SIZE": 5}
    case = Case("wrap", settings)
    case.purpose = "six dots give a = (3, -2) and b = (-3, 5) px, so m00 is 145,635"
    case.report = widest_m
    frame = dark_pixels(3, 17, ((6, 2), (3, 7), (8, 7), (6, 11), (9, 12), (6, 14)))
    frame.note = "six black pixels"
    case.frames.append(frame)
    return case


def case_wrap_edge():
    settings = {"CONTROL": 3, "DETECT": model.RESET_SETTINGS["DETECT"],
                "VOTE_RANGE": 0x00780002, "CODE_SIZE": 5}
    case = Case("wrap_edge", settings)
    case.purpose = "an m of 131,072 ends the decode, m of 131,071 and -131,072 do not"
    case.report = widest_m

    # two black pixels one above the other make one dot between them
    frame = dark_pixels(3, 17, ((3, 7), (4, 12), (4, 13), (7, 5), (7, 9)),
                        ((3, 7), (4, 12.5), (7, 5), (7, 9)))
    frame.note = "m11 one past the limit"
    case.frames.append(frame)

    frame = dark_pixels(3, 17, ((4, 2), (5, 5), (6, 11), (9, 14)))
    frame.note = "m00 and m10 at both limits"
    case.frames.append(frame)
    return case


# A det of 1 to 64 puts floor(2**44 / det) at 2**38 or more, beyond the 38 bits of recip.
FLAT_DETS = (1, 2, 4, 8, 16, 32, 64)


def flat_det(frame, result):
    ax, ay, bx, by = (model.signed16(v) for v in result["passes"][-1]["vector"])
    det = result.get("det")
    if det not in FLAT_DETS or result["status"] != model.STATUS_NO_LATTICE:
        raise SystemExit("flat_det: a (%d, %d) b (%d, %d), det %s, status %d"
                         % (ax, ay, bx, by, det, result["status"]))
    return "a (%d, %d) b (%d, %d) in 1/64 px, det %d" % (ax, ay, bx, by, det)


def case_flat_det():
    settings = {"CONTROL": 1, "DETECT": model.RESET_SETTINGS["DETECT"],
                "VOTE_RANGE": vote_range(16, 40), "CODE_SIZE": 4}
    case = Case("flat_det", settings)
    case.purpose = "pass-1 vectors a = (178, -181) and b = (-296, 301) in 1/64 px, det 2"
    case.report = flat_det
    look = {"background": 200, "depth": (150, 150), "noise": 0.0, "sigma": 0.8}

    # Each pair of dots is one vote, because the pairs lie 16 px apart and the range ends at 10 px.
    # Bank 0 gets three votes in the bin of (2, -3) px and one each in (3, -3) and (3, -4), bank 1 two
    # in (-5, 4) and one in (-5, 5). A bin's value lies up to 3/8 px beyond its votes, so a stands
    # outside its half, on the same side of the diagonal as b, and det = 178 * 301 - 296 * 181 = 2.
    pairs = ((-11, 10), (-10, 10), (-11, 11), (-12, 11), (-14, 13), (-17, 18), (-17, 19), (-17, 20))
    spots = []
    for index, (dx, dy) in enumerate(pairs):
        x = 10.0 + 16 * (index % 4)
        y = 4.0 + 16 * (index // 4)
        spots.append((x, y, 150.0, 0.8, True))
        spots.append((x + dx / 4.0, y + dy / 4.0, 150.0, 0.8, True))
    frame = Frame(16, 30, spots, look, 2400)
    frame.note = "eight pairs of dots, displacements in 1/4 px %s" % " ".join("(%d, %d)" % pair for pair in pairs)
    case.frames.append(frame)
    return case


def case_tall():
    settings = {"CONTROL": 3, "DETECT": detect_word(14, 60),
                "VOTE_RANGE": vote_range(18, 40), "CODE_SIZE": 4}
    case = Case("tall", settings)
    case.must_decode = True
    case.purpose = "1,030 lines, code on the last tested line, dots below it not tested"

    # bottom code row on line 1021, the last tested centre line
    frame = code_frame(1400, 4, 6.0, 0.0, 1, HIGH)
    bottom = max(s[1] for s in frame.spots)
    move(frame, 8.0, 1021.0 - bottom, beats=12, lines=1030)
    rng = random.Random(1401)
    for x, y in ((36.0, 1022.0), (42.0, 1023.0), (30.0, 1026.0), (40.0, 1028.0)):
        frame.spots.append(spot(rng, x, y, HIGH, expected=False))
    case.frames.append(frame)
    return case


def case_framing():
    settings = {"CONTROL": 3, "DETECT": detect_word(14, 60),
                "VOTE_RANGE": vote_range(26, 55), "CODE_SIZE": 4}
    case = Case("framing", settings)
    case.must_decode = True
    case.purpose = "beats outside frames, a sof inside a frame, eof without eol"

    frame = code_frame(1500, 4, 8.0, 0.0, 0, HIGH)
    frame.lead_beats = 5
    case.frames.append(frame)

    frame = code_frame(1501, 4, 9.0, 7.0, 3, LOW)
    frame.extra_sof = (3, 1)
    case.frames.append(frame)

    frame = code_frame(1502, 4, 8.5, -5.0, 6, HIGH)
    frame.lead_beats = 2
    frame.eol_on_eof = False
    case.frames.append(frame)
    return case


def case_limits():
    settings = {"CONTROL": 0, "DETECT": detect_word(14, 60),
                "VOTE_RANGE": vote_range(26, 44), "CODE_SIZE": 31}
    case = Case("limits", settings)
    case.purpose = "CONTROL 0 runs one pass and CODE_SIZE 31 acts as 16"

    # Pass 1 places its vectors at bin centres, 3/8 px past a whole pixel, so this sheared lattice
    # decodes in one pass and the upright one does not.
    frame = code_frame(1600, 16, 8.0, 0.0, 1, HIGH, vectors=((8.375, 0.375), (0.375, 8.375)))
    frame.note = "N 16 a (8.375, 0.375) b (0.375, 8.375) o 1"
    case.frames.append(frame)
    case.frames.append(code_frame(1601, 16, 8.0, 0.0, 4, HIGH))
    return case


def case_deep():
    settings = {"CONTROL": 1, "DETECT": detect_word(20, 60),
                "VOTE_RANGE": vote_range(20, 40), "CODE_SIZE": 16}
    case = Case("deep", settings)
    case.purpose = "every vote of a frame from the predecessor VOTE_DEPTH dots back"
    look = {"background": 200, "depth": (150, 150), "noise": 1.5}
    rng = random.Random(1700)

    # Two rows of VOTE_DEPTH dots 16 px apart, the second 4 px right and 3.75 px down. Only the pair
    # of a dot with the one above it lies in range, at (16, 15) quarter pixels, so each vote of the
    # frame comes from the deepest lane and lands in bank 0 with a secondary of 3 modulo 4.
    depth = model.VOTE_DEPTH
    spots = [spot(rng, 6.0 + 16 * k, 6.0, look) for k in range(depth)]
    spots += [spot(rng, 10.0 + 16 * k, 9.75, look) for k in range(depth)]
    frame = Frame((16 * depth + 12) // 4 + 1, 16, spots, look, 1701)
    frame.note = "two rows of %d dots" % depth
    case.frames.append(frame)
    return case


def case_far():
    settings = {"CONTROL": 3, "DETECT": detect_word(14, 60),
                "VOTE_RANGE": vote_range(26, 44), "CODE_SIZE": 4}
    case = Case("far", settings)
    case.purpose = "a dot on the lattice 58 pitches right of dot 0 widens the box"

    # The lone dot sits 522 px right of dot 0, an offset of 2,088 quarter pixels that no code reaches.
    frame = code_frame(1802, 4, 9.0, 0.0, 2, HIGH)
    a, b, shift_x, shift_y = frame.sites
    rng = random.Random(1852)
    frame.spots.append(spot(rng, shift_x + 58 * a[0] + 2 * b[0], shift_y + 58 * a[1] + 2 * b[1], HIGH))
    frame.beats = int(math.ceil((shift_x + 58 * a[0] + 8) / 4.0))
    frame.note += ", lone dot at site (58, 2)"
    case.frames.append(frame)
    return case


def case_weights():
    settings = {"CONTROL": 3, "DETECT": detect_word(20, 60),
                "VOTE_RANGE": vote_range(36, 72), "CODE_SIZE": 16}
    case = Case("weights", settings)
    case.purpose = "strong and plain pairs voting to one bin at gaps of 1 to 4 dots"
    strong = {"background": 200, "depth": (170, 170), "noise": 1.0}
    plain = {"background": 200, "depth": (80, 80), "noise": 1.0}
    weights = [(2, 1), (1, 2), (2, 2), (1, 1)]

    # Every dot votes in bank 0 for its left neighbour alone, in bin "even" or "other" by the
    # spacing. Each row sends two votes to bin "even" at each gap of 1 to 4 dots, of the weights
    # that the row and the gap pick, and the dots outside those votes are plain. Rows of 19 dots
    # 12 px apart also give each dot one bank 1 vote for the dot above it.
    for index, (even, other) in enumerate(((10, 11), (12, 13), (14, 11), (15, 12))):
        rng = random.Random(1900 + index)
        spots = []
        for row in range(4):
            spacings = []
            flags = [0]
            for gap in range(1, 5):
                first, second = weights[(row + gap - 1) % 4]
                start = len(flags) - 1
                segment = [even] + [other] * (gap - 1) + [even, other]
                spacings += segment
                flags += [0] * len(segment)
                if first == 2:
                    flags[start] = flags[start + 1] = 1
                if second == 2:
                    flags[start + gap] = flags[start + gap + 1] = 1
            x = 6.0
            for k, flag in enumerate(flags):
                spots.append(spot(rng, x, 6.0 + 12 * row, strong if flag else plain) + (flag,))
                if k < len(spacings):
                    x += spacings[k]
        right = max(s[0] for s in spots)
        frame = Frame(int(math.ceil((right + 7) / 4.0)), 6 + 12 * 3 + 7, spots, strong, 1910 + index)
        frame.note = "bin %d of votes 1 and 2, bin %d of plain votes" % (even, other)
        case.frames.append(frame)
    case.report = weight_gaps
    return case


# Counts the pairs of bank 0 votes to one bin by gap and weights, and checks the drawn strong flags.
def weight_gaps(frame, result):
    points = result["points"]
    flags = [s[5] for s in frame.spots]
    if [p[2] for p in points] != flags:
        raise SystemExit("strong flags differ from the drawn ones in %s" % frame.note)
    pairs = {}
    last = {}
    for n, bin_index in result["passes"][0]["events"][0]:
        weight = 2 if points[n][2] and points[n - 1][2] else 1
        if bin_index in last:
            key = (n - last[bin_index][0], last[bin_index][1], weight)
            pairs[key] = pairs.get(key, 0) + 1
        last[bin_index] = (n, weight)
    mixed = {}
    for (gap, first, second), count in pairs.items():
        if gap <= 4 and first != second:
            mixed[gap] = mixed.get(gap, 0) + count
    return "votes of weights 1 and 2 in turn to one bin at gaps " + " ".join("%d:%d" % item for item in sorted(mixed.items()))


def all_cases():
    return [
        case_codes("codes_n16", 16, (6.0, 7.0, 6.5), (0.0, 12.0, -8.0, 0.0, 15.0, -15.0, 5.0, -11.0),
                   (HIGH, LOW), 18, 40, 100),
        case_codes("codes_n10", 10, (8.0, 9.0, 10.0, 8.5, 9.5), (0.0, -13.0, 9.0, 15.0, -4.0, 0.0, -15.0, 11.0),
                   (LOW, HIGH, DIM), 26, 55, 200),
        case_codes("codes_n12", 12, (11.0, 12.0, 11.5), (14.0, 0.0, -10.0, 6.0, -15.0, 0.0, 3.0, -7.0),
                   (HIGH, DIM, LOW), 38, 70, 300),
        case_codes("codes_n4", 4, (10.0, 12.0, 11.0), (0.0, 15.0, -12.0, 5.0, 0.0, -6.0, 10.0, -15.0),
                   (HIGH, LOW), 30, 70, 400),
        case_codes("codes_n7", 7, (6.5, 7.0, 6.0), (-14.0, 0.0, 8.0, 13.0, -3.0, 0.0, 15.0, -9.0),
                   (DIM, HIGH, LOW), 18, 40, 500),
        case_smallest(),
        case_empty(),
        case_hist(),
        case_workload(),
        case_slowest(),
        case_wide(),
        case_full(),
        case_dense(),
        case_quarter(),
        case_rowvote(),
        case_tall(),
        case_framing(),
        case_limits(),
        case_deep(),
        case_far(),
        case_weights(),
        case_double10(),
        case_double7(),
        case_turned(),
        case_wrap(),
        case_wrap_edge(),
        case_flat_det(),
        case_parts(),
        case_part_late(),
        case_diagonal(),
        case_difference(),
        case_thirds(),
        case_steep(),
        case_angled(),
        case_angled10(),
        case_part_early(),
        case_sheared(),
        case_longrange(),
        case_deep_bank(),
        case_deep_pick(),
    ]


# Main

# The specification's own cases are locked. The generator never rewrites their folders and lists where
# a fresh draw differs from the committed files, since a change of the model can move their values.
LOCKED_CASES = ("codes_n4", "codes_n7", "codes_n10", "codes_n12", "codes_n16", "deep", "dense", "empty", "far",
                "framing", "full", "hist", "limits", "quarter", "rowvote", "smallest", "tall", "weights", "wide",
                "workload")

EXPECT_NAMES = ["result words", "header"] + ["code word %d" % k for k in range(8)] + model.REPORTED


def word_name(file, index):
    if file.startswith("expect"):
        return "frame %d %s" % (index // 20, EXPECT_NAMES[index % 20])
    if file == "dots.hex":
        return "frame %d %s" % (index // 513, "count" if index % 513 == 0 else "dot %d" % (index % 513 - 1))
    if file == "pixels.hex":
        return "beat %d" % index
    return "word %d" % index


# list the words of one generated file that differ from the kept one
def word_differences(fresh, kept, file, shown=8):
    with open(fresh) as handle:
        new = handle.read().split("\n")
    with open(kept) as handle:
        old = handle.read().split("\n")
    lines = []
    if new[0] != old[0]:
        lines.append("%s comment line: committed %s, generated %s" % (file, old[0], new[0]))
    new, old = new[1:], old[1:]
    found = [k for k in range(max(len(new), len(old)))
             if (new[k] if k < len(new) else None) != (old[k] if k < len(old) else None)]
    for k in found[:shown]:
        lines.append("%s word %d, %s: committed %s, generated %s" % (
            file, k, word_name(file, k), old[k] if k < len(old) else "none", new[k] if k < len(new) else "none"))
    if len(found) > shown:
        lines.append("%s: %d more words differ" % (file, len(found) - shown))
    return lines


# compare one case folder with its kept copy, file by file
def case_differences(fresh, kept):
    lines = []
    if not os.path.isdir(kept):
        return ["folder missing"]
    for file in sorted(os.listdir(fresh)):
        other = os.path.join(kept, file)
        if not os.path.exists(other):
            lines.append("%s missing" % file)
        elif not filecmp.cmp(os.path.join(fresh, file), other, shallow=False):
            lines += word_differences(os.path.join(fresh, file), other, file)
    for file in sorted(set(os.listdir(kept)) - set(os.listdir(fresh))):
        lines.append("%s not generated" % file)
    return lines


def generate(target, names=None):
    total = 0
    rows = []
    os.makedirs(target, exist_ok=True)
    for case in all_cases():
        if names and case.name not in names:
            continue
        print("case %s" % case.name)
        folder = os.path.join(target, case.name)
        locked = case.name in LOCKED_CASES and os.path.isdir(folder)
        scratch = tempfile.mkdtemp(prefix="dcr_locked_") if locked else None
        try:
            built = os.path.join(scratch, case.name) if locked else folder
            summary, beats, warnings = build_case(case, built)
            size = sum(os.path.getsize(os.path.join(built, f)) for f in os.listdir(built))

            # leave a locked folder as committed
            if locked:
                differences = case_differences(built, folder)
                if differences:
                    print("case %s is locked and was left as committed, a fresh draw differs in:" % case.name)
                    for line in differences:
                        print("  %s %s" % (case.name, line))
        finally:
            if scratch:
                shutil.rmtree(scratch)
        total += size
        statuses = "".join(str(item[5]) for item in summary)
        statuses_b = "".join(str(item[6]) for item in summary)
        print("case %s: %d frames, %d beats, statuses %s (revision B %s), %d warnings, %d bytes"
              % (case.name, len(summary), beats, statuses, statuses_b, warnings, size))
        rows.append((case.name, summary, beats, warnings, case.purpose))
    if not names:
        write_readme(os.path.join(target, "README.rst"), rows)
    print("all cases: %d bytes" % total)
    return rows


README_HEAD = """Test cases
==========

This folder is generated by ``%s``. Change the generator rather than the files, and run it again.
``%s --check`` regenerates every case into a temporary folder and exits with 1 when any file
differs from the committed one, locked cases included. The expected values come from the reference model in
``model/dcr_model.py``.

Files
-----

Every case has its own folder. Each hex file opens with one ``//`` comment line and then holds one
word a line, so ``$readmemh`` reads it directly.

=====================  =========================================================================
file                   contents
=====================  =========================================================================
``config.hex``         8 words: ``CONTROL``, ``DETECT``, ``VOTE_RANGE`` and ``CODE_SIZE`` to write,
                       the number of frames F, the number of beats B in ``pixels.hex``, flags and 0
``pixels.hex``         B beats of 9 hex digits: bit 34 ``pix_eof``, bit 33 ``pix_eol``, bit 32
                       ``pix_sof``, bits 31:0 ``pix_data`` with pixel 0 in bits 7:0
``expect.hex``         F blocks of 20 words for revision A, described below
``expect_revb.hex``    the same for revision B, where a pair of strong dots votes 2
``dots.hex``           F blocks of 513 words: count in bits 9:0 and list-full in bit 16, then the
                       512 dot records of the list, zero padded
``schedule.hex``       F words: the decode cycles of each frame in revision A by the schedule of
                       the specification, without the drain and result back-pressure
=====================  =========================================================================

Flag bit 0 set means that the frames may be streamed back to back. With it clear, the testbench waits
for each record and reads the registers before it sends the next frame.

The schedule sums, for every pass run, 512 cycles of clear, one vote cycle for each dot plus 3, one more
for each dot with two or more qualified pairs in a bank, and 600 for the peak search. A decode that
reaches the inverse adds 512, the transform adds the dot count plus 8, and sampling adds 320 unless the
box does not fit. These are round figures, and the specification's schedule table gives the steps as
timed on the RTL. Pass 1's part bins and basis rounds (134 cycles) are not counted, because the schedule
files of the specification's cases are locked, and the testbench's tolerance of 150 cycles takes them up.

=========  =====================================================================================
word       contents of an ``expect.hex`` block
=========  =====================================================================================
0          number of result words n, 1 to 9
1 to 9     the result words, header first, zero padded
10         ``LIST``
11 to 16   ``PEAK_BIN1``, ``PEAK_COUNT1``, ``PEAK_BIN2``, ``PEAK_COUNT2``, ``PEAK_BIN3``, ``PEAK_COUNT3``
17 to 19   ``VECTOR_A``, ``VECTOR_B``, ``STRONG_VOTES``
=========  =====================================================================================

The registers hold the values that a read returns right after the frame's record, before the next
list reaches the decoder. List numbers and sequence numbers count from 0 in every case, because the
testbench resets the design before each case. A beat that carries ``pix_eof`` always ends an open
frame, so every ``pix_eof`` in ``pixels.hex`` is followed by exactly one record.

Locked cases
------------

The cases of the specification are locked and must stay byte-identical to their committed files:
%s. The generator never rewrites their folders. When a fresh draw of a locked case differs, it leaves
the folder as committed and prints every file and word that differs, and ``--check`` fails on those
words as on any other difference.

Cases
-----

"""


def write_readme(path, rows):
    table = [("case", "frames", "beats", "statuses", "purpose")]
    for name, summary, beats, _, purpose in rows:
        statuses = " ".join(str(item[5]) for item in summary)
        table.append((name, str(len(summary)), str(beats), statuses, purpose))
    widths = [max(len(row[k]) for row in table) for k in range(5)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule]
    for k, row in enumerate(table):
        lines.append("  ".join(cell.ljust(widths[n]) for n, cell in enumerate(row)).rstrip())
        if k == 0:
            lines.append(rule)
    lines.append(rule)
    locked = ", ".join("``%s``" % name for name in LOCKED_CASES)
    text = README_HEAD % (COMMAND, COMMAND, locked)
    text += "Status 0 is ``decoded``, 1 ``no lattice``, 2 ``size`` and 3 ``orientation``.\n\n"
    text += "\n".join(lines) + "\n"
    with open(path, "w") as out:
        out.write(text)


# Every difference counts, in locked cases as in the others.
def compare(fresh, kept):
    differ = 0
    for name in sorted(os.listdir(fresh)):
        if not os.path.isdir(os.path.join(fresh, name)):
            other = os.path.join(kept, name)
            if not os.path.exists(other) or not filecmp.cmp(os.path.join(fresh, name), other, shallow=False):
                print("differs: %s" % name)
                differ += 1
            continue
        lines = case_differences(os.path.join(fresh, name), os.path.join(kept, name))
        for line in lines:
            print("differs: %s%s %s" % (name, " (locked)" if name in LOCKED_CASES else "", line))
        differ += len(lines)
    return differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("--check", action="store_true")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    if args.check:
        scratch = tempfile.mkdtemp(prefix="dcr_cases_")
        try:
            generate(scratch, args.cases)
            differ = compare(scratch, args.out)
        finally:
            shutil.rmtree(scratch)
        print("check %s, %d differences" % ("PASS" if differ == 0 else "FAIL", differ))
        sys.exit(1 if differ else 0)

    generate(args.out, args.cases)


if __name__ == "__main__":
    main()

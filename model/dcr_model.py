#!/usr/bin/env python3
# Cumberland-DCR reference model

import random
import sys

VOTE_DEPTH = 24
VOTES_PER_BANK = 2
SHORTEST_FIRST = True
SUBMULTIPLES = range(2, 8)
M_LIMIT = 1 << 17
LIST_DOTS = 512
MAX_LINES = 1024

STATUS_DECODED = 0
STATUS_NO_LATTICE = 1
STATUS_SIZE = 2
STATUS_ORIENTATION = 3

RESET_SETTINGS = {
    "CONTROL": 3,
    "DETECT": 20 | (60 << 8),
    "VOTE_RANGE": 24 | (72 << 16),
    "CODE_SIZE": 16,
}

REPORTED = [
    "LIST",
    "PEAK_BIN1", "PEAK_COUNT1",
    "PEAK_BIN2", "PEAK_COUNT2",
    "PEAK_BIN3", "PEAK_COUNT3",
    "VECTOR_A", "VECTOR_B", "STRONG_VOTES",
]


def setting(settings, name):
    if settings and name in settings:
        return settings[name]
    return RESET_SETTINGS[name]


def code_size(settings):
    return min(16, max(4, setting(settings, "CODE_SIZE") & 0x1F))


def pass_count(settings):
    passes = setting(settings, "CONTROL") & 3
    return passes if passes else 1


# Dot detection

def quarter_offset(weight, den):
    magnitude = abs(weight)
    if 8 * magnitude < den:
        return 0
    step = 1 if 8 * magnitude < 3 * den else 2
    # A zero weight takes the positive sign, which only matters where den is 0 too.
    return -step if weight < 0 else step


def is_minimum(rows, xc):
    centre = rows[2][xc]
    for dy in range(5):
        row = rows[dy]
        for dx in range(-2, 3):
            if dy == 2 and dx == 0:
                continue
            value = row[xc + dx]
            if dy < 2 or (dy == 2 and dx < 0):
                if not centre < value:
                    return False
            elif not centre <= value:
                return False
    return True


def window_figures(rows, xc):
    ring_sum = 0
    core_sum = 0
    for dy in range(5):
        row = rows[dy]
        for dx in range(-2, 3):
            if max(abs(dx), abs(dy - 2)) == 2:
                ring_sum += row[xc + dx]
            else:
                core_sum += row[xc + dx]
    ring = ring_sum >> 4
    core = (7 * core_sum) >> 6
    return ring, core


def sub_pixel(rows, xc, ring):
    weight = {}
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            weight[(dy, dx)] = max(0, ring - rows[2 + dy][xc + dx])
    nx = sum(weight[(dy, 1)] - weight[(dy, -1)] for dy in (-1, 0, 1))
    ny = sum(weight[(1, dx)] - weight[(-1, dx)] for dx in (-1, 0, 1))
    den = sum(weight.values())
    return quarter_offset(nx, den), quarter_offset(ny, den), den


def make_record(x, y, contrast, strong):
    return ((x & 0xFFF) << 20) | ((y & 0xFFF) << 8) | ((contrast & 0x7F) << 1) | (1 if strong else 0)


def split_record(record):
    return {
        "x": (record >> 20) & 0xFFF,
        "y": (record >> 8) & 0xFFF,
        "contrast": (record >> 1) & 0x7F,
        "strong": record & 1,
    }


def detect(frame, settings=None):
    height = len(frame)
    width = len(frame[0])
    if width % 4 or not 8 <= width <= 1024:
        raise ValueError("line length %d px is not 2 to 256 beats" % width)
    if height < 5:
        raise ValueError("frame of %d lines is below 5" % height)
    for line in frame:
        if len(line) != width:
            raise ValueError("lines of one frame differ in length")

    detect_word = setting(settings, "DETECT")
    contrast_limit = detect_word & 0xFF
    strong_limit = (detect_word >> 8) & 0xFF

    found = []
    last_centre = min(height, MAX_LINES) - 3
    for yc in range(2, last_centre + 1):
        rows = frame[yc - 2:yc + 3]
        for xc in range(2, width - 2):
            if not is_minimum(rows, xc):
                continue
            ring, core = window_figures(rows, xc)
            contrast = ring - core
            if contrast < contrast_limit:
                continue
            qx, qy, den = sub_pixel(rows, xc, ring)
            found.append({
                "xc": xc, "yc": yc, "qx": qx, "qy": qy, "den": den,
                "d": contrast, "strong": contrast >= strong_limit,
                "record": make_record(4 * xc + qx, 4 * yc + qy, contrast >> 1,
                                      contrast >= strong_limit),
            })

    kept = found[:LIST_DOTS]
    return {
        "records": [dot["record"] for dot in kept],
        "count": len(kept),
        "list_full": len(found) > LIST_DOTS,
        "found": found,
    }


# Vote pass

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# Of a dot's qualified pairs in a bank, the two shortest by the key vote, the nearer in list order first
# on equal keys. The key, (2 max(|dx|, |dy|) + min(|dx|, |dy|)) / 8, is a length in pixels within 1.0 to
# 1.12 times the Euclidean one. With SHORTEST_FIRST off, the two nearest in list order vote.
def pair_order(candidate):
    key, m = candidate[0], candidate[1]
    return (key, -m) if SHORTEST_FIRST else -m


def vote_pass(dots, number, vote_min, vote_max, origins, revision):
    banks = [[0] * 1024, [0] * 1024]
    strong_votes = [0, 0]
    events = [[], []]
    second_cycles = 0
    for n in range(len(dots)):
        xn, yn, sn = dots[n]
        qualified = [0, 0]
        candidates = [[], []]
        for m in range(n - 1, max(-1, n - 1 - VOTE_DEPTH), -1):
            xm, ym, sm = dots[m]
            dx = xn - xm
            dy = yn - ym
            distance = abs(dx) + abs(dy)
            if distance < vote_min or distance > vote_max:
                continue
            if abs(dx) >= abs(dy):
                bank = 0
                if dx < 0:
                    dx, dy = -dx, -dy
                primary, secondary = dx, dy
            else:
                bank = 1
                if dy < 0:
                    dx, dy = -dx, -dy
                primary, secondary = dy, dx
            if number == 1:
                if not (1 <= primary <= 127 and -64 <= secondary <= 63):
                    continue
                bx = primary >> 2
                by = (secondary >> 2) + 16
            else:
                bx = primary - origins[bank][0]
                by = secondary - origins[bank][1]
                if not (0 <= bx <= 31 and 0 <= by <= 31):
                    continue
            qualified[bank] += 1
            key = (2 * primary + abs(secondary)) >> 3
            candidates[bank].append((key, m, by * 32 + bx, bool(sn and sm)))
        for bank in (0, 1):
            for key, m, bin_index, strong_pair in sorted(candidates[bank], key=pair_order)[:VOTES_PER_BANK]:
                step = 2 if (revision == "B" and strong_pair) else 1
                banks[bank][bin_index] = (banks[bank][bin_index] + step) & 0xFFFF
                if strong_pair:
                    strong_votes[bank] += 1
                events[bank].append((n, bin_index))
        if qualified[0] > 1 or qualified[1] > 1:
            second_cycles += 1
    return banks, strong_votes, events, second_cycles


def find_peak(bank):
    best = 0
    best_bin = 0
    for index, count in enumerate(bank):
        if count > best:
            best = count
            best_bin = index
    return best_bin, best


# In pass 1 a bank's peak is tested against candidate bins. A candidate's box is the bin and its eight
# neighbours inside the bank; it is taken where twice the sum of its counts reaches the scanned peak's
# count, and the peak then moves to the box's highest bin, the first in bin order on a tie.
def candidate_box(bank, candidate):
    cx = candidate & 31
    cy = candidate >> 5
    best_bin = None
    best = -1
    total = 0
    for y in range(cy - 1, cy + 2):
        for x in range(cx - 1, cx + 2):
            if 0 <= x <= 31 and 0 <= y <= 31:
                count = bank[y * 32 + x]
                total += count
                if count > best:
                    best = count
                    best_bin = y * 32 + x
    return best_bin, best, total


# A peak at a multiple of the code's vector gives way to the box of its k-th part, for the largest k
# whose box is taken.
def submultiple_peak(bank, peak_bin, count):
    px = peak_bin & 31
    py = peak_bin >> 5
    best = (peak_bin, count)
    for k in SUBMULTIPLES:
        part = (((py - 16) // k) + 16) * 32 + px // k
        box_bin, box_count, total = candidate_box(bank, part)
        if 2 * total >= count:
            best = (box_bin, box_count)
    return best


# displacement (dx, dy) in pixels of a pass-1 bin
def bin_vector(number, peak_bin):
    primary = peak_bin & 31
    secondary = (peak_bin >> 5) - 16
    return (primary, secondary) if number == 0 else (secondary, primary)


# Then the two banks' peaks take basis rounds. In each round, bank 0 with its peak P and bank 1's peak Q,
# and bank 1 with its peak P and bank 0's peak Q, both from the peaks at the round's start, try
# candidates (i P + j Q) / n. A peak's vector is its bin's centre, (8 x + 3, 8 (y - 16) + 3) in 1/8
# pixel, and a candidate is floored to 1/8 pixel and turned into the bank's half. A candidate is taken
# where it lies in the bank, is shorter than the bank's peak and than any candidate taken before in the
# round by the square of its Euclidean length, and its box is taken. The first round's candidates
# reach the code's vectors from a peak pair that spans a lattice of 1, 2, 3 or 5 times the code's cell
# (such as a + b with 2a - b); the second round repeats the short steps from the moved peaks.
BASIS_ROUNDS = (
    ((1, -1, 1), (1, 1, 1), (1, 1, 2), (1, -1, 2), (1, 1, 3), (1, -1, 3), (2, 1, 5), (2, -1, 5)),
    ((1, -1, 1), (1, 1, 1), (1, 1, 2), (1, -1, 2)),
)


def bin_centre(number, peak_bin):
    primary = 8 * (peak_bin & 31) + 3
    secondary = 8 * ((peak_bin >> 5) - 16) + 3
    return (primary, secondary) if number == 0 else (secondary, primary)


def candidate_bin(number, vector):
    dx, dy = vector
    if number == 0:
        if dx < 0:
            dx, dy = -dx, -dy
        primary, secondary = dx, dy
    else:
        if dy < 0:
            dx, dy = -dx, -dy
        primary, secondary = dy, dx
    bin_primary = primary >> 3
    bin_secondary = secondary >> 3
    if not (1 <= bin_primary <= 31 and -16 <= bin_secondary <= 15 and abs(bin_secondary) <= bin_primary):
        return None, 0
    return (bin_secondary + 16) * 32 + bin_primary, primary * primary + secondary * secondary


def basis_peaks(banks, peaks, trace=None):
    result = list(peaks)
    for round_number, candidates in enumerate(BASIS_ROUNDS):
        start = list(result)
        for number in (0, 1):
            p = bin_centre(number, start[number][0])
            q = bin_centre(1 - number, start[1 - number][0])
            shortest = p[0] * p[0] + p[1] * p[1]
            for i, j, n in candidates:
                vector = ((i * p[0] + j * q[0]) // n, (i * p[1] + j * q[1]) // n)
                candidate, length = candidate_bin(number, vector)
                if candidate is None or length >= shortest:
                    continue
                box_bin, box_count, total = candidate_box(banks[number], candidate)
                if 2 * total >= peaks[number][1]:
                    result[number] = (box_bin, box_count)
                    shortest = length
                    if trace is not None:
                        trace.append((round_number, number, (i, j, n)))
    return result


def weighted_mean(num, den):
    return (2 * num + den) // (2 * den)


def bank_vector(bank, peak_bin, number, origin):
    px = peak_bin & 31
    py = peak_bin >> 5
    num_primary = 0
    num_secondary = 0
    den = 0
    for by in range(py - 1, py + 2):
        for bx in range(px - 1, px + 2):
            if not (0 <= bx <= 31 and 0 <= by <= 31):
                continue
            count = bank[by * 32 + bx]
            if number == 1:
                primary = 64 * bx + 24
                secondary = 64 * (by - 16) + 24
            else:
                primary = 16 * (origin[0] + bx)
                secondary = 16 * (origin[1] + by)
            num_primary += count * primary
            num_secondary += count * secondary
            den += count
    return weighted_mean(num_primary, den), weighted_mean(num_secondary, den)


def window_origin(primary, secondary):
    return ((primary + 8) >> 4) - 16, ((secondary + 8) >> 4) - 16


# Lattice inverse and transform

def lattice_inverse(ax, ay, bx, by):
    det = ax * by - bx * ay
    if det <= 0:
        return None, det
    recip = (1 << 44) // det
    matrix = (
        (by * recip) >> 20,
        (-bx * recip) >> 20,
        (-ay * recip) >> 20,
        (ax * recip) >> 20,
    )
    if any(not -M_LIMIT <= m < M_LIMIT for m in matrix):
        return None, det
    return matrix, det


def site_of(matrix, dx, dy):
    fi = matrix[0] * dx + matrix[1] * dy
    fj = matrix[2] * dx + matrix[3] * dy
    i = (fi + (1 << 19)) >> 20
    j = (fj + (1 << 19)) >> 20
    on_lattice = (-(1 << 18) <= fi - (i << 20) <= (1 << 18)
                  and -(1 << 18) <= fj - (j << 20) <= (1 << 18))
    return i, j, on_lattice


def site_remainders(matrix, dx, dy):
    fi = matrix[0] * dx + matrix[1] * dy
    fj = matrix[2] * dx + matrix[3] * dy
    return fi - (((fi + (1 << 19)) >> 20) << 20), fj - (((fj + (1 << 19)) >> 20) << 20)


def transform(dots, matrix):
    sites = set()
    box = None
    x0, y0, _ = dots[0]
    for x, y, _ in dots:
        i, j, on_lattice = site_of(matrix, x - x0, y - y0)
        if not on_lattice or not (-64 <= i <= 63 and -64 <= j <= 63):
            continue
        sites.add((i, j))
        if box is None:
            box = [i, i, j, j]
        else:
            box = [min(box[0], i), max(box[1], i), min(box[2], j), max(box[3], j)]
    return sites, box


def site_word(i, j):
    return (j + 64) * 4 + ((i + 64) >> 5), (i + 64) & 31


# Sampling and orientation

def unit_vector(size, index):
    return [1 if k == index else 0 for k in range(size)]


def zero_parities(grid):
    size = len(grid)
    rows = [sum(1 for c in range(size) if not grid[r][c]) & 1 for r in range(size)]
    columns = [sum(1 for r in range(size) if not grid[r][c]) & 1 for c in range(size)]
    return rows, columns


def orientation_matches(grid):
    size = len(grid)
    rows, columns = zero_parities(grid)
    matches = []
    for o in range(8):
        swap, flip_r, flip_c = (o >> 2) & 1, (o >> 1) & 1, o & 1
        first = unit_vector(size, size - 1 if flip_r else 0)
        second = unit_vector(size, size - 2 if flip_c else 1)
        if swap:
            hit = columns == first and rows == second
        else:
            hit = rows == first and columns == second
        if hit:
            matches.append(o)
    return matches


def code_source(size, o, r, c):
    swap, flip_r, flip_c = (o >> 2) & 1, (o >> 1) & 1, o & 1
    u = size - 1 - r if flip_r else r
    v = size - 1 - c if flip_c else c
    return (v, u) if swap else (u, v)


def unorient(grid, o):
    size = len(grid)
    code = [[0] * size for _ in range(size)]
    for r in range(size):
        for c in range(size):
            rho, gamma = code_source(size, o, r, c)
            code[r][c] = grid[rho][gamma]
    return code


def orient(code, o):
    size = len(code)
    grid = [[0] * size for _ in range(size)]
    for r in range(size):
        for c in range(size):
            rho, gamma = code_source(size, o, r, c)
            grid[rho][gamma] = code[r][c]
    return grid


def code_words(code):
    size = len(code)
    bits = [code[k // size][k % size] for k in range(size * size)]
    words = []
    for w in range((size * size + 31) // 32):
        word = 0
        for b in range(32):
            k = 32 * w + b
            if k < len(bits) and bits[k]:
                word |= 1 << b
        words.append(word)
    return words


def make_code(size, payload):
    if not 4 <= size <= 16:
        raise ValueError("code size %d is outside 4 to 16" % size)
    if isinstance(payload, int):
        bits = [(payload >> k) & 1 for k in range((size - 1) ** 2)]
    else:
        bits = list(payload) + [0] * ((size - 1) ** 2 - len(payload))
    code = [[0] * size for _ in range(size)]

    # fill all but the last row and column
    k = 0
    for r in range(size - 1):
        for c in range(size - 1):
            code[r][c] = bits[k] & 1
            k += 1

    # set the last column and row for the zero parities
    want_rows = unit_vector(size, 0)
    want_columns = unit_vector(size, 1)
    for r in range(size - 1):
        zeros = sum(1 for c in range(size - 1) if not code[r][c])
        code[r][size - 1] = 1 if (zeros & 1) == want_rows[r] else 0
    for c in range(size):
        zeros = sum(1 for r in range(size - 1) if not code[r][c])
        code[size - 1][c] = 1 if (zeros & 1) == want_columns[c] else 0
    return code


# Decode

def header_word(status, o, size, count, list_full, sequence):
    return ((status & 7) << 29) | ((o & 7) << 26) | ((size & 0x1F) << 21) \
        | ((count & 0x3FF) << 11) | ((1 if list_full else 0) << 10) | (sequence & 0x3FF)


def pack_pair(low, high):
    return (low & 0xFFFF) | ((high & 0xFFFF) << 16)


def decode(dots, settings=None, revision="A", sequence=0, list_number=0):
    if isinstance(dots, dict):
        records = dots["records"]
        list_full = dots["list_full"]
    else:
        records = list(dots)
        list_full = False
    records = records[:LIST_DOTS]
    count = len(records)
    points = [((r >> 20) & 0xFFF, (r >> 8) & 0xFFF, r & 1) for r in records]

    size = code_size(settings)
    passes = pass_count(settings)
    range_word = setting(settings, "VOTE_RANGE")
    vote_min = range_word & 0x1FF
    vote_max = (range_word >> 16) & 0x1FF

    registers = {name: 0 for name in REPORTED}
    registers["LIST"] = (count & 0x3FF) | ((1 if list_full else 0) << 16) | ((list_number & 1) << 24)
    result = {"passes": [], "status": None, "orientation": 0, "size": size, "points": points,
              "registers": registers, "code": None, "grid": None}

    # vote passes
    origins = None
    vector = None
    status = None
    for number in range(1, passes + 1):
        banks, strong_votes, events, second_cycles = vote_pass(
            points, number, vote_min, vote_max, origins, revision)
        peaks = [find_peak(banks[0]), find_peak(banks[1])]
        if number == 1 and peaks[0][1] and peaks[1][1]:
            peaks = [submultiple_peak(banks[k], *peaks[k]) for k in (0, 1)]
            peaks = basis_peaks(banks, peaks)
        record = {"number": number, "banks": banks, "peaks": peaks, "events": events,
                  "strong_votes": strong_votes, "second_cycles": second_cycles,
                  "origins": origins}
        result["passes"].append(record)
        registers["PEAK_BIN%d" % number] = pack_pair(peaks[0][0], peaks[1][0])
        registers["PEAK_COUNT%d" % number] = pack_pair(peaks[0][1], peaks[1][1])
        if peaks[0][1] == 0 or peaks[1][1] == 0:
            status = STATUS_NO_LATTICE
            break
        a_primary, a_secondary = bank_vector(banks[0], peaks[0][0], number,
                                             origins[0] if origins else None)
        b_primary, b_secondary = bank_vector(banks[1], peaks[1][0], number,
                                             origins[1] if origins else None)
        vector = (a_primary, a_secondary, b_secondary, b_primary)
        record["vector"] = vector
        registers["VECTOR_A"] = pack_pair(vector[0], vector[1])
        registers["VECTOR_B"] = pack_pair(vector[2], vector[3])
        registers["STRONG_VOTES"] = pack_pair(strong_votes[0], strong_votes[1])
        origins = (window_origin(a_primary, a_secondary), window_origin(b_primary, b_secondary))

    # inverse and site map
    if status is None:
        ax, ay, bx, by = (signed16(v) for v in vector)
        matrix, det = lattice_inverse(ax, ay, bx, by)
        result["det"] = det
        result["matrix"] = matrix
        if matrix is None:
            status = STATUS_NO_LATTICE

    if status is None:
        sites, box = transform(points, matrix)
        result["sites"] = sites
        result["box"] = box
        if box[1] - box[0] + 1 != size or box[3] - box[2] + 1 != size:
            status = STATUS_SIZE

    if status is None:
        grid = [[1 if (box[0] + c, box[2] + r) in sites else 0 for c in range(size)]
                for r in range(size)]
        result["grid"] = grid
        matches = orientation_matches(grid)
        result["matches"] = matches
        if len(matches) != 1:
            status = STATUS_ORIENTATION
        else:
            result["orientation"] = matches[0]
            result["code"] = unorient(grid, matches[0])
            status = STATUS_DECODED

    result["status"] = status
    header = header_word(status, result["orientation"], size, count, list_full, sequence)
    words = [header]
    if status == STATUS_DECODED:
        words += code_words(result["code"])
    result["words"] = words
    return result


# Self-test

def render(width, height, spots, background=200, noise=2.0, seed=1):
    import math
    rng = random.Random(seed)
    field = [[float(background)] * width for _ in range(height)]
    for cx, cy, depth, sigma in spots:
        for y in range(max(0, int(cy) - 5), min(height, int(cy) + 6)):
            for x in range(max(0, int(cx) - 5), min(width, int(cx) + 6)):
                field[y][x] -= depth * math.exp(-((x - cx) ** 2 + (y - cy) ** 2) / (2 * sigma * sigma))
    return [[min(255, max(0, int(round(v + rng.gauss(0, noise))))) for v in row] for row in field]


def lattice_records(code_grid, origin, a, b, strong=True):
    records = []
    size = len(code_grid)
    for r in range(size):
        for c in range(size):
            if code_grid[r][c]:
                x = origin[0] + c * a[0] + r * b[0]
                y = origin[1] + c * a[1] + r * b[1]
                records.append((int(round(4 * y)), int(round(4 * x))))
    records.sort()
    return [make_record(x, y, 40, strong) for y, x in records]


def selftest():
    failures = 0

    def check(name, ok):
        nonlocal failures
        print("selftest %-44s %s" % (name, "ok" if ok else "FAIL"))
        if not ok:
            failures += 1

    rng = random.Random(7)

    # parity layout of generated codes
    good = True
    for size in range(4, 17):
        for _ in range(20):
            code = make_code(size, rng.getrandbits((size - 1) ** 2))
            rows, columns = zero_parities(code)
            good &= rows == unit_vector(size, 0) and columns == unit_vector(size, 1)
    check("make_code parities, N 4 to 16", good)

    # one orientation per code and round trip
    good = True
    for size in (4, 5, 7, 10, 16):
        for o in range(8):
            code = make_code(size, rng.getrandbits((size - 1) ** 2))
            grid = orient(code, o)
            good &= orientation_matches(grid) == [o] and unorient(grid, o) == code
    check("orientation round trip, all eight", good)

    # code word packing
    code = make_code(16, 0)
    words = code_words(code)
    good = len(words) == 8 and all((words[k // 32] >> (k % 32)) & 1 == code[k // 16][k % 16]
                                   for k in range(256))
    check("code word bit order", good)

    # decode of an ideal lattice, every orientation
    good = True
    for o in range(8):
        code = make_code(16, rng.getrandbits(225) | 1 | (1 << 14) | (1 << 210))
        grid = orient(code, o)
        records = lattice_records(grid, (20.0, 20.0), (7.0, 0.6), (-0.6, 7.0))
        settings = {"VOTE_RANGE": 20 | (44 << 16), "CODE_SIZE": 16, "CONTROL": 3}
        result = decode(records, settings)
        good &= result["status"] == STATUS_DECODED and result["orientation"] == o
        good &= result["words"][1:] == code_words(code)
    check("decode of an ideal 16 x 16 lattice", good)

    # empty list and lone dot
    result = decode([], None)
    check("empty list gives no lattice", result["status"] == STATUS_NO_LATTICE
          and result["words"] == [header_word(1, 0, 16, 0, False, 0)])

    # detection of rendered dots
    spots = [(10.0, 9.0, 150, 1.0), (18.25, 9.25, 150, 1.0), (13.0, 16.0, 60, 1.0)]
    frame = render(32, 24, spots, noise=1.5, seed=3)
    found = detect(frame, {"DETECT": 20 | (60 << 8)})
    places = [split_record(r) for r in found["records"]]
    good = len(places) == 3
    for place, (cx, cy, _, _) in zip(places, spots):
        good &= abs(place["x"] - 4 * cx) <= 1 and abs(place["y"] - 4 * cy) <= 1
    good &= [d["strong"] for d in found["found"]] == [True, True, False]
    check("detect places three rendered dots", good)

    # tie-break keeps the first of equal minima
    frame = [[200] * 16 for _ in range(8)]
    for x in (6, 7):
        frame[3][x] = 40
    found = detect(frame, {"DETECT": 10 | (200 << 8)})
    check("tie-break keeps the earlier pixel", [(d["xc"], d["yc"]) for d in found["found"]] == [(6, 3)])

    # contrast at the threshold and a one-quarter offset
    frame = [[200] * 12 for _ in range(7)]
    frame[3][5] = 100
    frame[3][6] = 150
    found = detect(frame, {"DETECT": 20 | (20 << 8)})
    check("window figures of a hand-worked dot", found["records"] == [make_record(21, 12, 10, True)])

    # a peak at twice the pitch gives way to its half, but not to a thinner one
    bank = [0] * 1024
    bank[16 * 32 + 20] = 10
    bank[16 * 32 + 10] = 5
    check("pass 1 double peak gives way to its half", submultiple_peak(bank, 532, 10) == (522, 5))
    bank[16 * 32 + 10] = 4
    check("pass 1 peak kept over a bin below half", submultiple_peak(bank, 532, 10) == (532, 10))

    # an m of 2**17 ends the decode, 2**17 - 1 and -2**17 do not
    check("m one past 18 bits gives no lattice", lattice_inverse(256, -128, -192, 224)[0] is None)
    matrix, _ = lattice_inverse(192, 192, 64, 192)
    check("m at both 18-bit limits is kept", matrix is not None and max(matrix) == M_LIMIT - 1
          and min(matrix) == -M_LIMIT)

    # nine-bin mean rounds halves upwards
    bank = [0] * 1024
    bank[16 * 32 + 10] = 3
    bank[16 * 32 + 11] = 1
    check("pass 1 mean of a hand-worked peak", find_peak(bank) == (522, 3)
          and bank_vector(bank, 522, 1, None) == (680, 24))

    # list saturates at 512
    frame = [[200] * 1024 for _ in range(24)]
    for y in (4, 10, 16):
        for x in range(4, 1020, 5):
            frame[y][x] = 30
    found = detect(frame, {"DETECT": 10 | (200 << 8)})
    check("list stops at 512 and flags full", found["count"] == 512 and found["list_full"]
          and len(found["found"]) == 3 * len(range(4, 1020, 5)))

    print("selftest %s, %d failed" % ("PASS" if failures == 0 else "FAIL", failures))
    return failures == 0


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--selftest":
        sys.exit(0 if selftest() else 1)
    print("usage: dcr_model.py --selftest")
    sys.exit(2)

#!/usr/bin/env python3
import argparse
import math
import os
import sys

TERMS = 23
VALUES = 24
TILES = 6
BLOCK_SAMPLES = 512
BANK_WORDS = 128


# rounding and clamping

def rne(v, n):
    if n == 0:
        return v
    quotient = v >> n
    remainder = v - (quotient << n)
    half = 1 << (n - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(v, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return min(max(v, low), high)


def usat(v, w):
    return min(max(v, 0), (1 << w) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_complex(value, bits):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


def unpack_complex(word, bits):
    return (to_signed(word, bits), to_signed(word >> bits, bits))


# matrix layout

def COLUMNS(tile):
    return [tile, 11 - tile, 12 + tile, 23 - tile]


def entries():
    return [(i, j) for i in range(TERMS) for j in range(i, VALUES)]


def bank_address(region, local_column, row):
    return (region << 7) | (local_column << 5) | row


def owner(j):
    for tile in range(TILES):
        columns = COLUMNS(tile)
        if j in columns:
            return tile, columns.index(j)
    raise ValueError("no column %r" % (j,))


ENTRIES = entries()


# basis terms

def envelope(y):
    p1 = rne(y[0] * y[0] + y[1] * y[1], 14)
    p2 = usat(rne(p1 * p1, 16), 18)
    p3 = usat(rne(p2 * p1, 16), 18)
    return p1, p2, p3


def decode_term(word):
    return (word & 15, (word >> 4) & 15, (word >> 8) & 3)


def encode_term(term):
    a, b, q = term
    return (q << 8) | (b << 4) | a


def basis_block(samples_y, samples_x, terms):
    powers = [envelope(sample) for sample in samples_y]
    block = []
    for n in range(len(samples_y)):
        values = []
        for a, b, q in terms:
            sample = samples_y[n - a] if n >= a else (0, 0)
            if q == 0:
                values.append(sample)
                continue
            power = powers[n - b][q - 1] if n >= b else 0
            values.append((sat(rne(sample[0] * power, 16), 18),
                           sat(rne(sample[1] * power, 16), 18)))
        values.append(samples_x[n])
        block.append(values)
    return block


# fold

def accumulate(R, phis, acc_shift, new_acc):
    if new_acc or R is None:
        R = {entry: (0, 0) for entry in ENTRIES}
    else:
        R = {entry: R.get(entry, (0, 0)) for entry in ENTRIES}
    clamps = {}
    for values in phis:
        for i, j in ENTRIES:
            left = values[i]
            right = values[j]
            product_i = left[0] * right[0] + left[1] * right[1]
            product_q = left[0] * right[1] - left[1] * right[0]
            old = R[(i, j)]
            sum_i = old[0] + rne(product_i, acc_shift)
            sum_q = old[1] + rne(product_q, acc_shift)
            new = (sat(sum_i, 32), sat(sum_q, 32))
            if new != (sum_i, sum_q):
                clamps[(i, j)] = clamps.get((i, j), 0) + (new[0] != sum_i) + (new[1] != sum_q)
            R[(i, j)] = new
    return R, clamps


def fold(R, phis, acc_shift, new_acc):
    R, clamps = accumulate(R, phis, acc_shift, new_acc)
    return R, bool(clamps)


# prepare

def conjugate(value, width):
    return (value[0], sat(-value[1], width))


def prepare_counting(R, block_shift):
    A = [[(0, 0)] * VALUES for _ in range(TERMS)]
    clamps = 0
    for i, j in ENTRIES:
        value = R[(i, j)]
        exact = (rne(value[0], block_shift), rne(value[1], block_shift))
        element = (sat(exact[0], 24), sat(exact[1], 24))
        clamps += (element[0] != exact[0]) + (element[1] != exact[1])
        A[i][j] = element
        if i < j <= 22:
            A[j][i] = conjugate(element, 24)
    return A, clamps


def prepare(R, block_shift):
    return prepare_counting(R, block_shift)[0]


# inverse square root

def _table_entry(n):
    # floor(2**20 / sqrt(n + 0.5) + 0.5) in integers: the largest m with
    # (2m - 1)**2 * (2n + 1) <= 2**43
    limit = math.isqrt((1 << 43) // (2 * n + 1))
    return (limit + 1) // 2


TABLE = {n: _table_entry(n) for n in range(64, 256)}


def inverse_sqrt(norm):
    length = norm.bit_length()
    e = (48 - length) >> 1
    m = norm << (2 * e)
    y0 = TABLE[m >> 40]
    m16 = m >> 30
    t = rne(y0 * y0, 17)
    u = rne(m16 * t, 16)
    y = min(rne(y0 * (3 * (1 << 17) - u), 18), 1 << 17)
    return y, e


# rotation

def rotation(r, x, y=0, e=0):
    norm = r * r + x[0] * x[0] + x[1] * x[1]
    if norm >= 1 << 48 or r < 0:
        raise ValueError("rotation input out of range: r=%d x=%r" % (r, x))
    if norm == 0:
        return {"C": 65536, "SI": 0, "SQ": 0, "r_new": r, "y": y, "e": e,
                "zero": True, "clamped": False}

    y, e = inverse_sqrt(norm)
    shift = 24 - e
    exact = (rne(r * y, shift), rne(x[0] * y, shift), rne(x[1] * y, shift))
    c, si, sq = (sat(value, 18) for value in exact)
    diagonal = rne(r * c + x[0] * si + x[1] * sq, 16)
    r_new = usat(diagonal, 23)
    clamped = (c, si, sq) != exact or r_new != diagonal
    return {"C": c, "SI": si, "SQ": sq, "r_new": r_new, "y": y, "e": e,
            "zero": False, "clamped": clamped}


def apply_counting(C, SI, SQ, T, x):
    exact = (rne(C * T[0] + SI * x[0] + SQ * x[1], 16),
             rne(C * T[1] + SI * x[1] - SQ * x[0], 16),
             rne(C * x[0] - SI * T[0] + SQ * T[1], 16),
             rne(C * x[1] - SI * T[1] - SQ * T[0], 16))
    result = tuple(sat(value, 24) for value in exact)
    return (result[0], result[1]), (result[2], result[3]), result != exact


def apply(C, SI, SQ, T, x):
    T_new, x_new, _ = apply_counting(C, SI, SQ, T, x)
    return T_new, x_new


def rotate(A, trace=None):
    T = [[(0, 0)] * VALUES for _ in range(TERMS)]
    r = [0] * TERMS
    y = [0] * TERMS
    e = [0] * TERMS
    for i in range(TERMS):
        x = list(A[i])
        for k in range(i + 1):
            step = rotation(r[k], x[k], y[k], e[k])
            clamped = step["clamped"]
            if trace is not None:
                record = {"i": i, "k": k, "r": r[k], "x": x[k]}
                record.update(step)
                trace.append(record)
            r[k], y[k], e[k] = step["r_new"], step["y"], step["e"]

            # row i of the triangle is new at its last stage
            for j in range(k + 1, VALUES):
                old = (0, 0) if k == i else T[k][j]
                T[k][j], x[j], applied = apply_counting(step["C"], step["SI"], step["SQ"], old, x[j])
                clamped = clamped or applied
            if trace is not None:
                trace[-1]["clamped"] = clamped
    return T, r, y, e


# back-substitution and coefficients

def back_substitute_counting(T, y, e, trace=None):
    w = [(0, 0)] * TERMS
    clamps = 0
    for k in range(TERMS - 1, -1, -1):
        sum_i = T[k][23][0] << 16
        sum_q = T[k][23][1] << 16
        for j in range(k + 1, TERMS):
            element = T[k][j]
            coefficient = w[j]
            sum_i -= element[0] * coefficient[0] - element[1] * coefficient[1]
            sum_q -= element[0] * coefficient[1] + element[1] * coefficient[0]
        exact = (rne(sum_i * y[k], 40 - e[k]), rne(sum_q * y[k], 40 - e[k]))
        w[k] = (sat(exact[0], 32), sat(exact[1], 32))
        clamps += (w[k][0] != exact[0]) + (w[k][1] != exact[1])
        if trace is not None:
            trace.append({"k": k, "sum": (sum_i, sum_q), "y": y[k], "e": e[k], "w": w[k]})
    singular = any(value == 0 for value in y)
    return w, singular, clamps


def back_substitute(T, y, e, trace=None):
    w, singular, _ = back_substitute_counting(T, y, e, trace)
    return w, singular


def coefficients_counting(w, coef_shift):
    words = []
    clamps = 0
    for value in w:
        exact = (rne(value[0], coef_shift), rne(value[1], coef_shift))
        coefficient = (sat(exact[0], 18), sat(exact[1], 18))
        clamps += (coefficient[0] != exact[0]) + (coefficient[1] != exact[1])
        words.append(pack_complex(coefficient, 18))
    return words, clamps


def coefficients(w, coef_shift):
    words, clamps = coefficients_counting(w, coef_shift)
    return words, clamps > 0


# bank image

def region0_image(R):
    image = [0] * (TILES * 2 * BANK_WORDS)
    for (i, j), value in R.items():
        tile, local_column = owner(j)
        address = bank_address(0, local_column, i)
        image[tile * 256 + address] = value[0] & 0xFFFFFFFF
        image[tile * 256 + 128 + address] = value[1] & 0xFFFFFFFF
    return image


def region0_matrix(image):
    R = {}
    for i, j in ENTRIES:
        tile, local_column = owner(j)
        address = bank_address(0, local_column, i)
        R[(i, j)] = (to_signed(image[tile * 256 + address], 32),
                     to_signed(image[tile * 256 + 128 + address], 32))
    return R


# whole case

def decode_config(config):
    shift = config[0]
    return {
        "acc_shift": shift & 31,
        "block_shift": (shift >> 8) & 31,
        "coef_shift": (shift >> 16) & 31,
        "blocks": (config[1] & 0xFFFF) or 1,
        "new_acc": bool(config[2] & 1),
        "terms": [decode_term(word) for word in config[3:3 + TERMS]],
    }


# a case without samples solves the region 0 image R as written over AXI
def run_case(config, obs, pd, R=None, rotation_trace=None, fold_trace=None, backsub_trace=None):
    settings = decode_config(config)
    fold_clamps = {}
    blocks = settings["blocks"] if obs is not None else 0
    if obs is None and R is None:
        raise ValueError("a case without samples needs a matrix")
    for block in range(blocks):
        window = slice(block * BLOCK_SAMPLES, (block + 1) * BLOCK_SAMPLES)
        samples_y = [unpack_complex(word, 16) for word in obs[window]]
        samples_x = [unpack_complex(word, 16) for word in pd[window]]
        if len(samples_y) != BLOCK_SAMPLES or len(samples_x) != BLOCK_SAMPLES:
            raise ValueError("block %d is short" % block)
        phis = basis_block(samples_y, samples_x, settings["terms"])
        if fold_trace is not None:
            fold_trace.append({"block": block, "basis": phis})
        new_acc = settings["new_acc"] and block == 0
        R, clamps = accumulate(R, phis, settings["acc_shift"], new_acc)
        for entry, count in clamps.items():
            fold_clamps[entry] = fold_clamps.get(entry, 0) + count

    A, prepare_clamps = prepare_counting(R, settings["block_shift"])
    trace = [] if rotation_trace is None else rotation_trace
    T, r, y, e = rotate(A, trace)
    w, singular, backsub_clamps = back_substitute_counting(T, y, e, backsub_trace)
    words, coef_clamps = coefficients_counting(w, settings["coef_shift"])
    saturated = bool(fold_clamps) or coef_clamps > 0

    # a diagonal is zero exactly when it was never updated, which leaves y zero
    zero_diagonals = [k for k in range(TERMS) if r[k] == 0]
    if singular != bool(zero_diagonals):
        raise AssertionError("zero diagonals %r disagree with the inverses" % zero_diagonals)
    return {
        "coef": words,
        "status": int(saturated) | (int(singular) << 1),
        "region0": region0_image(R),
        "settings": settings,
        "R": R,
        "A": A,
        "T": T,
        "r": r,
        "y": y,
        "e": e,
        "w": w,
        "fold_clamps": fold_clamps,
        "prepare_clamps": prepare_clamps,
        "rotation_clamps": sum(1 for record in trace if record["clamped"]),
        "backsub_clamps": backsub_clamps,
        "coef_clamps": coef_clamps,
        "singular_diagonals": zero_diagonals,
        "zero_rotations": [(record["i"], record["k"]) for record in trace if record["zero"]],
    }


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def load_case(folder):
    config = read_hex(os.path.join(folder, "config.hex"))
    if not os.path.exists(os.path.join(folder, "obs.hex")):
        return config, None, None
    return (config,
            read_hex(os.path.join(folder, "obs.hex")),
            read_hex(os.path.join(folder, "pd.hex")))


def load_matrix(folder, obs):
    if obs is not None:
        return None
    return region0_matrix(read_hex(os.path.join(folder, "region0.hex")))


# command line

def print_fold(fold_trace, result):
    for block in fold_trace:
        print("block %d basis (bb_data per value, 0 to 23)" % block["block"])
        for n, values in enumerate(block["basis"]):
            print("%3d %s" % (n, " ".join("%09x" % pack_complex(value, 18) for value in values)))
    print("region 0 after the fold (entry, tile, word, I, Q)")
    for i, j in ENTRIES:
        tile, local_column = owner(j)
        value = result["R"][(i, j)]
        print("(%2d,%2d) tile %d word %3d  %11d %11d" % (i, j, tile, bank_address(0, local_column, i), value[0], value[1]))


def print_rotations(trace):
    print("   i   k         r      x.I      x.Q       C      S.I      S.Q     r_new       y   e  flags")
    for record in trace:
        flags = ("zero " if record["zero"] else "") + ("clamp" if record["clamped"] else "")
        print("%4d %3d %9d %8d %8d %7d %8d %8d %9d %7d %3d  %s" % (
            record["i"], record["k"], record["r"], record["x"][0], record["x"][1],
            record["C"], record["SI"], record["SQ"], record["r_new"], record["y"], record["e"], flags))


def print_backsub(trace):
    print("   k              sum.I              sum.Q       y   e        w.I        w.Q")
    for record in trace:
        print("%4d %18d %18d %7d %3d %10d %10d" % (
            record["k"], record["sum"][0], record["sum"][1], record["y"], record["e"], record["w"][0], record["w"][1]))


def main():
    parser = argparse.ArgumentParser(description="expected results of a brookite-dpd test case")
    parser.add_argument("case", help="folder of the case, for example tests/cases/workload")
    parser.add_argument("--trace", choices=["rotations", "fold", "backsub"], action="append", default=[])
    options = parser.parse_args()

    config, obs, pd = load_case(options.case)
    rotation_trace = []
    fold_trace = [] if "fold" in options.trace else None
    backsub_trace = []
    R = load_matrix(options.case, obs)
    result = run_case(config, obs, pd, R, rotation_trace, fold_trace, backsub_trace)

    if fold_trace is not None:
        print_fold(fold_trace, result)
    if "rotations" in options.trace:
        print_rotations(rotation_trace)
    if "backsub" in options.trace:
        print_backsub(backsub_trace)

    settings = result["settings"]
    print("acc_shift %d  block_shift %d  coef_shift %d  blocks %d" % (
        settings["acc_shift"], settings["block_shift"], settings["coef_shift"], settings["blocks"] if obs else 0))
    print("index          word         I         Q")
    for index, word in enumerate(result["coef"]):
        value = unpack_complex(word, 18)
        print("%5d  %09x  %8d  %8d" % (index, word, value[0], value[1]))
    print("status %d (saturation %d, singular %d)" % (result["status"], result["status"] & 1, result["status"] >> 1))

    failed = False
    for name, expected in (("coef.hex", result["coef"]), ("status.hex", [result["status"]]),
                           ("region0.hex", result["region0"])):
        path = os.path.join(options.case, name)
        if not os.path.exists(path):
            print("%s: missing" % name)
            failed = True
            continue
        stored = read_hex(path)
        if stored == expected:
            print("%s: matches" % name)
        else:
            first = next((n for n in range(max(len(stored), len(expected)))
                          if n >= len(stored) or n >= len(expected) or stored[n] != expected[n]), None)
            print("%s: differs from the model at word %s" % (name, first))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import filecmp
import importlib.util
import math
import os
import subprocess
import sys
import tempfile

import numpy as np

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL_DIR)
CASES_DIR = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ["workload", "blocks", "terms", "singular", "zero_pivot", "capture_mid_fold", "newton_ties"]

# the 16-fraction-bit cosine and sine limit the solve to about -45 dB on the
# workload, which a floating-point Givens pass with only c and s rounded
# reproduces, so -35 dB leaves margin and still catches any structural error
OUTPUT_ERROR_LIMIT_DB = -35.0
ROUNDED_ROTATION_MARGIN_DB = 6.0
FIT_LOSS_LIMIT_DB = 6.0

sys.path.insert(0, MODEL_DIR)
import brookite_model as model

passed = 0
failed = 0


def run(name, check, *arguments):
    try:
        problems = check(*arguments)
    except Exception as error:
        problems = ["could not run: %s: %s" % (type(error).__name__, error)]
    report(name, problems)


def report(name, problems):
    global passed, failed
    if problems:
        failed += 1
        print("FAIL %s" % name)
        for problem in problems[:10]:
            print("     %s" % problem)
    else:
        passed += 1
        print("PASS %s" % name)


def load_variant(name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(MODEL_DIR, "brookite_model.py"))
    variant = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(variant)
    return variant


def expect(problems, label, actual, expected):
    if actual != expected:
        problems.append("%s: got %r, expected %r" % (label, actual, expected))


# known answers

def check_rounding(m):
    problems = []
    for v, n, expected in [
            (5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4), (6, 2, 2), (-6, 2, -2),
            (10, 2, 2), (11, 2, 3), (-11, 2, -3), (9, 2, 2), (-9, 2, -2), (-1, 1, 0),
            (3, 1, 2), (-3, 1, -2), (12345, 0, 12345), ((1 << 40) + (1 << 23), 24, 1 << 16)]:
        expect(problems, "rne(%d, %d)" % (v, n), m.rne(v, n), expected)
    for v, w, expected in [(1 << 31, 32, (1 << 31) - 1), (-(1 << 31) - 1, 32, -(1 << 31)),
                           (5, 18, 5), (-131072, 18, -131072), (131072, 18, 131071)]:
        expect(problems, "sat(%d, %d)" % (v, w), m.sat(v, w), expected)
    for v, w, expected in [(-1, 18, 0), (1 << 18, 18, (1 << 18) - 1), (77, 23, 77)]:
        expect(problems, "usat(%d, %d)" % (v, w), m.usat(v, w), expected)
    return problems


def check_layout(m):
    problems = []
    expect(problems, "COLUMNS(0)", m.COLUMNS(0), [0, 11, 12, 23])
    expect(problems, "COLUMNS(5)", m.COLUMNS(5), [5, 6, 17, 18])
    expect(problems, "owner(23)", m.owner(23), (0, 3))
    expect(problems, "owner(17)", m.owner(17), (5, 2))
    expect(problems, "owner(6)", m.owner(6), (5, 1))
    expect(problems, "bank_address(1, 3, 22)", m.bank_address(1, 3, 22), 246)
    expect(problems, "bank_address(0, 2, 5)", m.bank_address(0, 2, 5), 69)
    expect(problems, "entry count", len(m.entries()), 299)
    per_tile = [sum(1 for i, j in m.entries() if m.owner(j)[0] == tile) for tile in range(6)]
    expect(problems, "entries per tile", per_tile, [49, 50, 50, 50, 50, 50])
    expect(problems, "term word", m.encode_term((15, 9, 3)), 0x39F)
    expect(problems, "term fields", m.decode_term(0x39F), (15, 9, 3))
    return problems


def check_basis(m):
    problems = []
    expect(problems, "envelope(0.5)", m.envelope((16384, 0)), (16384, 4096, 1024))
    expect(problems, "envelope(full scale)", m.envelope((-32768, -32768)), (131072, 262143, 262143))
    block = m.basis_block([(16384, 0), (0, 16384)], [(1, 2), (3, 4)],
                          [(0, 0, 0), (1, 0, 1), (0, 1, 1), (1, 7, 0)])
    expect(problems, "basis sample 0", block[0], [(16384, 0), (0, 0), (0, 0), (0, 0), (1, 2)])
    expect(problems, "basis sample 1", block[1], [(0, 16384), (4096, 0), (0, 4096), (16384, 0), (3, 4)])
    return problems


def check_fold(m):
    problems = []
    values = [(0, 0)] * 24
    values[0] = (3, 4)
    values[1] = (1, -2)
    R, saturated = m.fold(None, [values], 1, True)
    expect(problems, "R(0,0)", R[(0, 0)], (12, 0))
    expect(problems, "R(0,1)", R[(0, 1)], (-2, -5))
    expect(problems, "R(1,1)", R[(1, 1)], (2, 0))
    expect(problems, "R(2,3)", R[(2, 3)], (0, 0))
    expect(problems, "saturated", saturated, False)
    start = {entry: (0, 0) for entry in m.entries()}
    start[(0, 0)] = ((1 << 31) - 2, 0)
    R, saturated = m.fold(start, [values], 1, False)
    expect(problems, "R(0,0) clamped", R[(0, 0)], ((1 << 31) - 1, 0))
    expect(problems, "clamp flag", saturated, True)
    R, saturated = m.fold(start, [values], 1, True)
    expect(problems, "R(0,0) new accumulation", R[(0, 0)], (12, 0))
    return problems


def check_prepare(m):
    problems = []
    R = {entry: (0, 0) for entry in m.entries()}
    R[(0, 0)] = (1 << 24, 0)
    R[(0, 1)] = (0, -(1 << 23))
    R[(0, 2)] = (3, -3)
    R[(4, 23)] = (-5, 7)
    A = m.prepare(R, 0)
    expect(problems, "A(0,0) clamped", A[0][0], (8388607, 0))
    expect(problems, "A(1,0) conjugate of -2**23", A[1][0], (0, 8388607))
    expect(problems, "A(2,0)", A[2][0], (3, 3))
    A = m.prepare(R, 1)
    expect(problems, "A(0,2)", A[0][2], (2, -2))
    expect(problems, "A(2,0)", A[2][0], (2, 2))
    expect(problems, "A(4,23)", A[4][23], (-2, 4))
    return problems


def check_table(m):
    problems = []
    expect(problems, "TABLE[64]", m.TABLE[64], 130563)
    expect(problems, "TABLE[100]", m.TABLE[100], 104596)
    expect(problems, "TABLE[128]", m.TABLE[128], 92501)
    expect(problems, "TABLE[255]", m.TABLE[255], 65600)
    expect(problems, "TABLE indices", sorted(m.TABLE), list(range(64, 256)))
    for n in range(64, 256):
        reference = math.floor(2 ** 17 / math.sqrt((n + 0.5) / 64) + 0.5)
        expect(problems, "TABLE[%d] against floating point" % n, m.TABLE[n], reference)
    return problems


def check_rotation(m):
    problems = []
    keys = ("C", "SI", "SQ", "r_new", "y", "e", "zero")

    def rotation(r, x):
        step = m.rotation(r, x)
        return tuple(step[key] for key in keys)

    # zero norm
    expect(problems, "rotation(0, 0)", rotation(0, (0, 0)), (65536, 0, 0, 0, 0, 0, True))

    # N = 1: index 64, t = 130056, u = 130056, y = 131069, S.I = 65534.5 to even
    expect(problems, "rotation(0, 1)", rotation(0, (1, 0)), (0, 65534, 0, 1, 131069, 23, False))
    expect(problems, "rotation(0, -1)", rotation(0, (-1, 0)), (0, -65534, 0, 1, 131069, 23, False))

    # N = 2**40: e = 3, the same y, C = 65534.5 to even, r' = 16 * 65534
    expect(problems, "rotation(2**20, 0)", rotation(1 << 20, (0, 0)),
           (65534, 0, 0, 1048544, 131069, 3, False))

    # N = 25: index 100, t = 83468, u = 130419, y = 104857, S.Q = 52428.5 to even
    expect(problems, "rotation(3, 4j)", rotation(3, (0, 4)), (39321, 0, 52428, 5, 104857, 21, False))

    # N = 165471**2: e = 6, m16 = 104448, t = 81840, m16 * t = 0x1fd808000 is
    # half-way, so u = 130432 to even and y = 103824
    expect(problems, "rotation(0, 165471)", rotation(0, (165471, 0)), (0, 65536, 0, 165471, 103824, 6, False))

    # a zero norm keeps the inverse it is given
    step = m.rotation(0, (0, 0), 99, 7)
    expect(problems, "zero norm keeps y and e", (step["y"], step["e"]), (99, 7))
    return problems


def check_apply(m):
    problems = []
    cases = [
        ((65536, 0, 0, (5, -7), (100, -3)), ((5, -7), (100, -3))),
        ((0, 65536, 0, (5, -7), (100, -3)), ((100, -3), (-5, 7))),
        ((0, 0, 65536, (3, 4), (10, 20)), ((20, -10), (4, -3))),
        ((32768, 32768, 0, (1, 0), (2, 1)), ((2, 0), (0, 0))),
        ((32768, 32768, 0, (-1, 0), (-2, -1)), ((-2, 0), (0, 0))),
        ((131071, 0, 0, (8388607, -8388608), (0, 0)), ((8388607, -8388608), (0, 0))),
    ]
    for arguments, expected in cases:
        expect(problems, "apply%r" % (arguments,), m.apply(*arguments), expected)
    return problems


def check_back_substitution(m):
    problems = []
    T = [[(0, 0)] * 24 for _ in range(23)]
    T[22][23] = (1, -3)
    T[21][22] = (2, 0)
    T[21][23] = (0, 0)
    y = [0] * 23
    e = [0] * 23
    y[22] = 1 << 17
    e[22] = 23
    y[21] = 1 << 17
    e[21] = 22
    w, singular = m.back_substitute(T, y, e)
    expect(problems, "w(22)", w[22], (65536, -196608))
    expect(problems, "w(21)", w[21], (-65536, 196608))
    expect(problems, "w(0)", w[0], (0, 0))
    expect(problems, "singular", singular, True)
    words, saturated = m.coefficients([(196609, -1), (1 << 18, 0)] + [(0, 0)] * 21, 1)
    expect(problems, "coefficient words", words[:2], [(0 << 18) | 98304, 131071])
    expect(problems, "coefficient clamp", saturated, True)
    words, saturated = m.coefficients([(-1, 1)] + [(0, 0)] * 22, 0)
    expect(problems, "coefficient packing", words[0], 0x7FFFF)
    expect(problems, "no clamp", saturated, False)
    return problems


KNOWN_ANSWERS = [check_rounding, check_layout, check_basis, check_fold, check_prepare,
                 check_table, check_rotation, check_apply, check_back_substitution]


# case comparison

def compare_case(m, name):
    folder = os.path.join(CASES_DIR, name)
    config, obs, pd = m.load_case(folder)
    result = m.run_case(config, obs, pd, m.load_matrix(folder, obs))
    problems = []
    for filename, expected in (("coef.hex", result["coef"]), ("status.hex", [result["status"]]),
                               ("region0.hex", result["region0"])):
        stored = m.read_hex(os.path.join(folder, filename))
        if stored != expected:
            differing = sum(1 for a, b in zip(stored, expected) if a != b) + abs(len(stored) - len(expected))
            problems.append("%s/%s: %d words differ from the model" % (name, filename, differing))
    return problems


# floating-point least squares

def decibels(ratio):
    return 20 * math.log10(ratio)


def rounded_rotation_solve(A):
    # the model's row order in floating point, with c and s rounded to 16 fraction bits
    T = np.zeros((23, 24), complex)
    r = np.zeros(23)
    for i in range(23):
        x = A[i].copy()
        for k in range(i + 1):
            norm = math.sqrt(r[k] ** 2 + abs(x[k]) ** 2)
            if norm == 0:
                cosine, sine = 1.0, 0.0
            else:
                cosine = round(r[k] / norm * 65536) / 65536
                sine = complex(round(x[k].real / norm * 65536), round(x[k].imag / norm * 65536)) / 65536
                r[k] = r[k] * cosine + (sine.conjugate() * x[k]).real
            old = np.zeros(24, complex) if k == i else T[k].copy()
            T[k, k + 1:] = cosine * old[k + 1:] + sine.conjugate() * x[k + 1:]
            x[k + 1:] = cosine * x[k + 1:] - sine * old[k + 1:]
    w = np.zeros(23, complex)
    for k in range(22, -1, -1):
        w[k] = (T[k, 23] - T[k, k + 1:23] @ w[k + 1:]) / r[k]
    return w


def check_least_squares():
    folder = os.path.join(CASES_DIR, "workload")
    config, obs, pd = model.load_case(folder)
    settings = model.decode_config(config)
    result = model.run_case(config, obs, pd)

    samples_y = [model.unpack_complex(word, 16) for word in obs[:model.BLOCK_SAMPLES]]
    samples_x = [model.unpack_complex(word, 16) for word in pd[:model.BLOCK_SAMPLES]]
    block = model.basis_block(samples_y, samples_x, settings["terms"])
    values = np.array([[complex(*value) for value in row] for row in block]) / 2 ** 15
    basis = values[:, :23]
    target = values[:, 23]
    reference, *_ = np.linalg.lstsq(basis, target, rcond=None)

    scale = 2.0 ** (settings["coef_shift"] - 16)
    fixed = np.array([complex(*model.unpack_complex(word, 18)) for word in result["coef"]]) * scale

    output_error = decibels(np.linalg.norm(basis @ (fixed - reference)) / np.linalg.norm(basis @ reference))
    A = np.array([[complex(*value) for value in row] for row in result["A"]])
    rounded = rounded_rotation_solve(A)
    rounded_error = decibels(np.linalg.norm(basis @ (rounded - reference)) / np.linalg.norm(basis @ reference))
    fit_float = decibels(np.linalg.norm(basis @ reference - target) / np.linalg.norm(target))
    fit_fixed = decibels(np.linalg.norm(basis @ fixed - target) / np.linalg.norm(target))
    coefficient_error = np.linalg.norm(fixed - reference) / np.linalg.norm(reference)
    print("     workload: condition %.0f, output error %.1f dB (rounded c and s alone %.1f dB), "
          "fit %.1f dB (floating point %.1f dB), coefficient error %.3f, "
          "linear term %.4f%+.4fj against %.4f%+.4fj" % (
              np.linalg.cond(basis), output_error, rounded_error, fit_fixed, fit_float, coefficient_error,
              fixed[0].real, fixed[0].imag, reference[0].real, reference[0].imag))

    problems = []
    if result["status"] != 0:
        problems.append("status %d" % result["status"])
    if fit_float > -35.0:
        problems.append("floating-point fit %.1f dB does not model the amplifier" % fit_float)
    if output_error > OUTPUT_ERROR_LIMIT_DB:
        problems.append("output error %.1f dB above %.1f dB" % (output_error, OUTPUT_ERROR_LIMIT_DB))
    if output_error > rounded_error + ROUNDED_ROTATION_MARGIN_DB:
        problems.append("output error %.1f dB more than %.1f dB above the rounded-rotation pass" % (
            output_error, ROUNDED_ROTATION_MARGIN_DB))
    if fit_fixed > fit_float + FIT_LOSS_LIMIT_DB:
        problems.append("fit %.1f dB more than %.1f dB above floating point" % (fit_fixed, FIT_LOSS_LIMIT_DB))
    return problems


# broken rounding

def truncating_apply(C, SI, SQ, T, x):
    exact = ((C * T[0] + SI * x[0] + SQ * x[1]) >> 16,
             (C * T[1] + SI * x[1] - SQ * x[0]) >> 16,
             (C * x[0] - SI * T[0] + SQ * T[1]) >> 16,
             (C * x[1] - SI * T[1] - SQ * T[0]) >> 16)
    result = tuple(model.sat(value, 24) for value in exact)
    return (result[0], result[1]), (result[2], result[3]), result != exact


def check_broken_rounding():
    broken = load_variant("brookite_model_truncating")
    broken.apply_counting = truncating_apply
    problems = []
    detected = check_apply(broken)
    print("     truncating apply: %d known answers wrong" % len(detected))
    if not detected:
        problems.append("the apply known answers do not see truncation")
    for name in ("workload", "zero_pivot"):
        differences = compare_case(broken, name)
        print("     truncating apply, %s: %s" % (name, "; ".join(differences) or "no difference"))
        if not any("coef.hex" in difference for difference in differences):
            problems.append("%s coefficients do not see truncation" % name)
    return problems


# half-way u rounded up

def half_up_inverse_sqrt(m):
    def inverse_sqrt(norm):
        e = (48 - norm.bit_length()) >> 1
        scaled = norm << (2 * e)
        y0 = m.TABLE[scaled >> 40]
        t = m.rne(y0 * y0, 17)
        u = ((scaled >> 30) * t + (1 << 15)) >> 16
        return min(m.rne(y0 * (3 * (1 << 17) - u), 18), 1 << 17), e
    return inverse_sqrt


def check_half_up_newton():
    broken = load_variant("brookite_model_half_up")
    broken.inverse_sqrt = half_up_inverse_sqrt(broken)
    problems = []
    detected = check_rotation(broken)
    print("     half-up u: %d known answers wrong" % len(detected))
    if not detected:
        problems.append("the rotation known answers do not see u rounded half up")
    differences = compare_case(broken, "newton_ties")
    print("     half-up u, newton_ties: %s" % ("; ".join(differences) or "no difference"))
    if not any("coef.hex" in difference for difference in differences):
        problems.append("the newton_ties coefficients do not see u rounded half up")
    return problems


# skipped triangle write

def check_skipped_write():
    # a zero rotation at k = i that leaves the prepared row in place of the
    # zero triangle row must change the zero_pivot coefficients
    broken = load_variant("brookite_model_stale_row")

    def rotate(A, trace=None):
        T = [[(0, 0)] * 24 for _ in range(23)]
        r, y, e = [0] * 23, [0] * 23, [0] * 23
        for i in range(23):
            x = list(A[i])
            for k in range(i + 1):
                step = broken.rotation(r[k], x[k], y[k], e[k])
                if trace is not None:
                    trace.append(dict(step, i=i, k=k, r=r[k], x=x[k]))
                r[k], y[k], e[k] = step["r_new"], step["y"], step["e"]
                for j in range(k + 1, 24):
                    old = (0, 0) if k == i else T[k][j]
                    new, x[j], _ = broken.apply_counting(step["C"], step["SI"], step["SQ"], old, x[j])
                    T[k][j] = A[i][j] if k == i and step["zero"] else new
        return T, r, y, e

    broken.rotate = rotate
    differences = compare_case(broken, "zero_pivot")
    print("     skipped write, zero_pivot: %s" % ("; ".join(differences) or "no difference"))
    if not any("coef.hex" in difference for difference in differences):
        return ["the zero_pivot coefficients do not see a skipped triangle write"]
    return []


# generated files

def check_generated():
    problems = []
    with tempfile.TemporaryDirectory() as scratch:
        command = [sys.executable, os.path.join(ROOT, "tests", "gen_cases.py"), "--out", scratch]
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if run.returncode != 0:
            return ["gen_cases.py exited with %d: %s" % (run.returncode, run.stdout.strip()[-500:])]
        for directory, _, files in os.walk(scratch):
            relative = os.path.relpath(directory, scratch)
            for filename in sorted(files):
                fresh = os.path.join(directory, filename)
                stored = os.path.join(CASES_DIR, relative, filename)
                if not os.path.exists(stored):
                    problems.append("%s is missing" % os.path.normpath(os.path.join(relative, filename)))
                elif not filecmp.cmp(fresh, stored, shallow=False):
                    problems.append("%s differs" % os.path.normpath(os.path.join(relative, filename)))
        for directory, _, files in os.walk(CASES_DIR):
            relative = os.path.relpath(directory, CASES_DIR)
            for filename in files:
                if not os.path.exists(os.path.join(scratch, relative, filename)):
                    problems.append("%s is not generated" % os.path.normpath(os.path.join(relative, filename)))
    return problems


def check_table_file():
    path = os.path.join(ROOT, "rtl", "top", "brookite_rsqrt_table.v")
    import gen_rsqrt_table
    if not os.path.exists(path):
        return ["%s is missing" % path]
    with open(path) as handle:
        if handle.read() != gen_rsqrt_table.render():
            return ["rtl/top/brookite_rsqrt_table.v differs from model/gen_rsqrt_table.py"]
    return []


def main():
    for check in KNOWN_ANSWERS:
        run("known answers, %s" % check.__name__[6:].replace("_", " "), check, model)
    run("rsqrt table file", check_table_file)
    run("floating-point least squares", check_least_squares)
    for name in CASE_NAMES:
        run("case %s" % name, compare_case, model, name)
    run("truncation is detected", check_broken_rounding)
    run("half-up rounding of u is detected", check_half_up_newton)
    run("skipped triangle write is detected", check_skipped_write)
    run("cases on disk are current", check_generated)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

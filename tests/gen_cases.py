#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import brookite_model as model

CASES_DIR = os.path.join(ROOT, "tests", "cases")
SAMPLES = model.BLOCK_SAMPLES
WARMUP = 200

# generalized memory polynomial: aligned terms of depth 4 and order 7, then
# lagging and leading envelope cross terms
GMP_TERMS = [(m, m, q) for q in range(4) for m in range(4)] + [
    (0, 1, 1), (0, 2, 1), (1, 0, 1), (1, 2, 1), (2, 1, 1), (0, 1, 2), (1, 0, 2)]

# every field at its limits, and q = 0 terms with b set, which must be ignored
WIDE_TERMS = [
    (0, 0, 0), (1, 0, 0), (3, 9, 0), (15, 0, 0), (7, 15, 0),
    (0, 0, 1), (0, 15, 1), (15, 15, 1), (2, 7, 1), (5, 3, 1), (8, 12, 1), (10, 2, 1), (11, 13, 1),
    (0, 0, 2), (0, 4, 2), (9, 9, 2), (13, 1, 2), (4, 14, 2), (14, 6, 2),
    (0, 0, 3), (1, 1, 3), (6, 11, 3), (15, 15, 3),
]


# synthetic power amplifier

def lowpass(taps, cutoff):
    n = np.arange(taps) - (taps - 1) / 2
    return 2 * cutoff * np.sinc(2 * cutoff * n) * np.blackman(taps)


# Wiener-Hammerstein: input filter, Rapp compression with AM/PM, output filter
INPUT_FILTER = np.array([1.0, 0.18 - 0.06j, -0.05 + 0.03j])
OUTPUT_FILTER = np.array([1.0, -0.08 + 0.04j, 0.02j])


def power_amplifier(u):
    v = np.convolve(u, INPUT_FILTER)[:len(u)]
    amplitude = np.abs(v)
    smoothness = 2.0
    gain = 1.0 / (1 + amplitude ** (2 * smoothness)) ** (1 / (2 * smoothness))
    phase = 0.3 * amplitude ** 2 / (1 + 0.6 * amplitude ** 2)
    z = v * gain * np.exp(1j * phase)
    return np.convolve(z, OUTPUT_FILTER)[:len(u)]


def small_signal_gain():
    return INPUT_FILTER.sum() * OUTPUT_FILTER.sum()


def quantize(values, scale):
    scaled = np.round(values * scale)
    real = np.clip(scaled.real, -32768, 32767).astype(int)
    imag = np.clip(scaled.imag, -32768, 32767).astype(int)
    return [(int(i), int(q)) for i, q in zip(real, imag)]


def capture(seed, blocks, rms, full_scale=0.95, phases=None):
    # band-limited complex Gaussian drive, PA output scaled back to unit gain
    rng = np.random.default_rng(seed)
    count = SAMPLES * blocks + WARMUP
    white = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    drive = np.convolve(white, lowpass(63, 0.15), mode="same")
    drive *= rms / np.sqrt(np.mean(np.abs(drive) ** 2))
    observed = power_amplifier(drive) / small_signal_gain()
    drive = drive[WARMUP:]
    observed = observed[WARMUP:]

    # the observation receiver's phase, which may change between captures,
    # turns the target column and leaves the term matrix as it is
    if phases is not None:
        for block, phase in enumerate(phases):
            observed[block * SAMPLES:(block + 1) * SAMPLES] *= np.exp(1j * phase)

    # one scale for both, with the peak component at full_scale
    peak = max(np.abs(drive.real).max(), np.abs(drive.imag).max(),
               np.abs(observed.real).max(), np.abs(observed.imag).max())
    scale = full_scale * 32768 / peak
    obs = [model.pack_complex(value, 16) for value in quantize(observed, scale)]
    pd = [model.pack_complex(value, 16) for value in quantize(drive, scale)]
    return obs, pd


# shift selection

def block_basis(obs, pd, terms, blocks):
    result = []
    for block in range(blocks):
        window = slice(block * SAMPLES, (block + 1) * SAMPLES)
        samples_y = [model.unpack_complex(word, 16) for word in obs[window]]
        samples_x = [model.unpack_complex(word, 16) for word in pd[window]]
        result.append(model.basis_block(samples_y, samples_x, terms))
    return result


def largest_diagonal(bases):
    # no partial sum of an entry exceeds the largest diagonal (Cauchy-Schwarz)
    total = np.zeros(model.VALUES, dtype=np.int64)
    for phis in bases:
        values = np.array(phis, dtype=np.int64)
        total += (values[:, :, 0] ** 2 + values[:, :, 1] ** 2).sum(axis=0)
    return int(total.max())


def nominal_acc_shift(bases):
    largest = largest_diagonal(bases)
    shift = 0
    while (largest >> shift) > (1 << 30):
        shift += 1
    return shift


def nominal_block_shift(R):
    # every element of column j stays within the column's norm during the
    # rotations, so the largest norm is held to 2**22.5
    worst = 0
    for j in range(model.VALUES):
        norm = 0
        for i in range(model.TERMS):
            value = R[(i, j)] if i <= j else R[(j, i)]
            norm += value[0] * value[0] + value[1] * value[1]
        worst = max(worst, norm)
    shift = 0
    while (worst >> (2 * shift)) > (1 << 45):
        shift += 1
    return shift


def nominal_coef_shift(w):
    largest = max(max(abs(value[0]), abs(value[1])) for value in w)
    shift = 0
    while model.rne(largest, shift) > (1 << 17) - 1:
        shift += 1
    return shift


def solve_matrix(R, block_shift):
    A, prepare_clamps = model.prepare_counting(R, block_shift)
    trace = []
    T, r, y, e = model.rotate(A, trace)
    w, singular = model.back_substitute(T, y, e)
    return {"w": w, "r": r, "trace": trace, "singular": singular, "prepare_clamps": prepare_clamps,
            "rotation_clamps": sum(1 for record in trace if record["clamped"])}


def fold_column(bases, acc_shift, column, kept):
    # column after the fold, with the Q clamps of the sides in kept only;
    # a Q part past a side not kept wraps to 32 bits
    high = (1 << 31) - 1
    low = -(1 << 31)
    rows = range(min(column, model.TERMS - 1) + 1)
    R = {i: (0, 0) for i in rows}
    for phis in bases:
        for values in phis:
            right = values[column]
            for i in rows:
                left = values[i]
                product_i = left[0] * right[0] + left[1] * right[1]
                product_q = left[0] * right[1] - left[1] * right[0]
                total_i = R[i][0] + model.rne(product_i, acc_shift)
                total_q = R[i][1] + model.rne(product_q, acc_shift)
                if (total_q > high and 1 not in kept) or (total_q < low and -1 not in kept):
                    total_q = model.to_signed(total_q, 32)
                R[i] = (model.sat(total_i, 32), model.sat(total_q, 32))
    return R


def q_clamps_seen(bases, acc_shift, column):
    # the sides whose Q clamp leaves its mark on the folded column
    both = fold_column(bases, acc_shift, column, (1, -1))
    return {side for side in (1, -1) if fold_column(bases, acc_shift, column, (-side,)) != both}


def fold_blocks(bases, acc_shift):
    R = None
    clamps = {}
    for block, phis in enumerate(bases):
        R, block_clamps = model.accumulate(R, phis, acc_shift, block == 0)
        for entry, count in block_clamps.items():
            clamps[entry] = clamps.get(entry, 0) + count
    return R, clamps


def config_words(terms, acc_shift, block_shift, coef_shift, blocks):
    shift = (coef_shift << 16) | (block_shift << 8) | acc_shift
    return [shift, blocks, 1] + [model.encode_term(term) for term in terms]


def choose_shifts(bases, acc_shift=None):
    if acc_shift is None:
        acc_shift = nominal_acc_shift(bases)
    R, fold_clamps = fold_blocks(bases, acc_shift)
    block_shift = nominal_block_shift(R)
    solution = solve_matrix(R, block_shift)
    coef_shift = nominal_coef_shift(solution["w"])
    return (acc_shift, block_shift, coef_shift), fold_clamps, solution


# cases

def fail(message):
    raise SystemExit("gen_cases: " + message)


def zero_pivots(trace):
    own = [record["i"] for record in trace if record["zero"] and record["k"] == record["i"]]
    later = [(record["i"], record["k"]) for record in trace
             if record["k"] in own and record["i"] > record["k"] and not record["zero"]]
    return own, later


def case_workload():
    terms = GMP_TERMS
    obs, pd = capture(101, 1, 0.4)
    bases = block_basis(obs, pd, terms, 1)
    shifts = choose_shifts(bases)[0]
    return {"terms": terms, "obs": obs, "pd": pd, "shifts": shifts, "blocks": 1,
            "status": 0, "note": "indirect learning of a Wiener-Hammerstein amplifier"}


def case_blocks():
    # the receiver phase turns by half a cycle between blocks, so the Q parts
    # of column 23 clamp high and low, and each clamp changes what is stored
    terms = GMP_TERMS
    turns = ((-np.pi / 2, np.pi / 2, -np.pi / 2), (np.pi / 2, -np.pi / 2, np.pi / 2))
    for seed in range(201, 211):
        for phases in turns:
            obs, pd = capture(seed, 3, 0.4, phases=phases)
            bases = block_basis(obs, pd, terms, 3)
            nominal = nominal_acc_shift(bases)
            for acc_shift in range(nominal - 1, nominal - 6, -1):
                if q_clamps_seen(bases, acc_shift, 23) != {1, -1}:
                    continue
                shifts, fold_clamps, solution = choose_shifts(bases, acc_shift)
                if solution["singular"] or solution["prepare_clamps"] or solution["rotation_clamps"]:
                    continue
                return {"terms": terms, "obs": obs, "pd": pd, "shifts": shifts, "blocks": 3,
                        "status": 1,
                        "note": "accumulation saturates in %d entries, column 23 in Q to both sides" % len(fold_clamps)}
    fail("blocks: no seed gives a non-singular fold in which both Q clamps of column 23 change the result")


def case_terms():
    terms = WIDE_TERMS
    normalized = set((a, b if q else 0, q) for a, b, q in terms)
    if len(normalized) != len(terms):
        fail("terms: the selection repeats a term")
    obs, pd = capture(301, 1, 0.3, 0.8)
    bases = block_basis(obs, pd, terms, 1)
    shifts = choose_shifts(bases, nominal_acc_shift(bases) + 2)[0]
    return {"terms": terms, "obs": obs, "pd": pd, "shifts": shifts, "blocks": 1,
            "status": 0, "note": "every term field range, q = 0 with b set, two more bits of accumulation headroom"}


def case_singular():
    terms = list(GMP_TERMS)
    terms[9] = terms[6]
    obs, pd = capture(401, 1, 0.4)
    bases = block_basis(obs, pd, terms, 1)
    shifts, _, solution = choose_shifts(bases)
    diagonals = [k for k in range(model.TERMS) if solution["r"][k] == 0]
    _, later = zero_pivots(solution["trace"])
    if diagonals != [9] or later:
        fail("singular: zero diagonals %r, later pivots %r, expected diagonal 9 alone" % (diagonals, later))
    return {"terms": terms, "obs": obs, "pd": pd, "shifts": shifts, "blocks": 1,
            "status": 2, "note": "terms 6 and 9 identical, diagonal 9 stays zero"}


def case_zero_pivot():
    # term 21 repeats an earlier term, so row 21 reaches its diagonal with an
    # exact zero, while the rounding residue of row 22 at stage 21 is not zero
    obs, pd = capture(501, 1, 0.4)
    base = block_basis(obs, pd, GMP_TERMS, 1)[0]
    for source in range(21):
        terms = list(GMP_TERMS)
        terms[21] = terms[source]
        bases = [[values[:21] + [values[source]] + values[22:] for values in base]]
        shifts, _, solution = choose_shifts(bases)
        own, later = zero_pivots(solution["trace"])
        if 21 in own and (22, 21) in later:
            zeros = [(record["i"], record["k"]) for record in solution["trace"] if record["zero"]]
            return {"terms": terms, "obs": obs, "pd": pd, "shifts": shifts, "blocks": 1,
                    "status": 2 if solution["singular"] else 0,
                    "zero_pivot": (21, 21, source, zeros),
                    "note": "term 21 repeats term %d, zero norm at row 21 stage 21, "
                            "row 22 has a nonzero pivot at stage 21" % source}
    fail("zero_pivot: no source term gives a zero pivot followed by a nonzero one")


def case_capture_mid_fold():
    terms = GMP_TERMS
    obs, pd = capture(601, 2, 0.4)
    bases = block_basis(obs, pd, terms, 2)
    shifts = choose_shifts(bases)[0]
    return {"terms": terms, "obs": obs, "pd": pd, "shifts": shifts, "blocks": 2,
            "status": 0, "note": "two ordinary blocks for a capture armed during the fold"}


# Newton step: m16 values whose product m16 * t lies exactly half-way
# between two values of u with the lower one even, and for which rounding
# that half up would change y
def halfway_m16():
    values = []
    for m16 in range(1 << 16, 1 << 18):
        y0 = model.TABLE[m16 >> 10]
        t = model.rne(y0 * y0, 17)
        product = m16 * t
        if product & 0xFFFF != 0x8000 or (product >> 16) & 1:
            continue
        u_even = model.rne(product, 16)
        u_up = (product + 0x8000) >> 16
        y_even = min(model.rne(y0 * (3 * (1 << 17) - u_even), 18), 1 << 17)
        y_up = min(model.rne(y0 * (3 * (1 << 17) - u_up), 18), 1 << 17)
        if y_even != y_up:
            values.append(m16)
    return values


def normalized(norm):
    e = (48 - norm.bit_length()) >> 1
    return (norm << (2 * e)) >> 30, e


def stage_norm(R, row, stage):
    trace = solve_matrix(R, 0)["trace"]
    record = next(record for record in trace if record["i"] == row and record["k"] == stage)
    return record["r"] ** 2 + record["x"][0] ** 2 + record["x"][1] ** 2


def halfway_rotations(trace, values):
    return [(record["i"], record["k"]) for record in trace if not record["zero"] and
            normalized(record["r"] ** 2 + record["x"][0] ** 2 + record["x"][1] ** 2)[0] in values]


def place_halfway(R, entry, row, stage, m16, e):
    # the norm at (row, stage) grows with the real part of the entry; take
    # the middle of the values that give m16 at exponent e
    lower = m16 << (30 - 2 * e)

    def norm_at(value):
        R[entry] = (value, 0)
        return stage_norm(R, row, stage)

    low, high = 0, (1 << 23) - 1
    while high - low > 1:
        middle = (low + high) // 2
        if norm_at(middle) >= lower:
            high = middle
        else:
            low = middle
    hits = []
    value = high
    while normalized(norm_at(value)) == (m16, e):
        hits.append(value)
        value += 1
    if not hits:
        fail("newton_ties: no value of %r gives m16 = %d at row %d stage %d" % (entry, m16, row, stage))
    R[entry] = (hits[len(hits) // 2], 0)


def set_coefficient(R, row, target):
    # coefficient row is affine in column 23 of that row, apart from rounding
    limit = (1 << 23) - 1
    step = 1 << 17
    for _ in range(3):
        start = R[(row, 23)]
        before = model.unpack_complex(model.coefficients(solve_matrix(R, 0)["w"], 0)[0][row], 18)
        R[(row, 23)] = (start[0] + step, start[1] + step)
        after = model.unpack_complex(model.coefficients(solve_matrix(R, 0)["w"], 0)[0][row], 18)
        R[(row, 23)] = tuple(
            max(-limit, min(limit, start[n] + round((target[n] - before[n]) * step / (after[n] - before[n]))))
            for n in range(2))


def case_newton_ties():
    # a tridiagonal matrix written over AXI; entries (3, 22) and (11, 22) and
    # diagonal 22 put the last update of r(3), r(11) and r(22) on the three
    # half-way values of m16, and column 23 makes those coefficients large,
    # so that the 2**-16 step of y moves them
    values = halfway_m16()
    if len(values) != 3:
        fail("newton_ties: %d half-way values of m16, expected 3" % len(values))
    R = {entry: (0, 0) for entry in model.ENTRIES}
    for i in range(model.TERMS):
        R[(i, i)] = (0x20_0000 + i * 0x1_0000, 0)
        R[(i, 23)] = (0x10_0000 - i * 0x1_2345, -0x8_0000 + i * 0x9876)
        if i < model.TERMS - 1:
            R[(i, i + 1)] = (0x8000 + i * 0x100, -0x4000 - i * 0x80)
    place_halfway(R, (3, 22), 22, 3, values[0], 2)
    place_halfway(R, (11, 22), 22, 11, values[1], 2)
    place_halfway(R, (22, 22), 22, 22, values[2], 3)
    for row, target in ((22, (110000, -105000)), (11, (-100000, 95000)), (3, (105000, 100000))):
        set_coefficient(R, row, target)
    ties = halfway_rotations(solve_matrix(R, 0)["trace"], values)
    if ties != [(22, 3), (22, 11), (22, 22)]:
        fail("newton_ties: half-way rotations at %r" % ties)
    return {"terms": GMP_TERMS, "obs": None, "pd": None, "matrix": R, "shifts": (0, 0, 0), "blocks": 0,
            "status": 0, "halfway": ties,
            "note": "no fold, region 0 written over AXI, u exactly half-way in row 22 at stages 3, 11 and 22"}


CASES = [
    ("workload", case_workload),
    ("blocks", case_blocks),
    ("terms", case_terms),
    ("singular", case_singular),
    ("zero_pivot", case_zero_pivot),
    ("capture_mid_fold", case_capture_mid_fold),
    ("newton_ties", case_newton_ties),
]


# output

def check_result(name, case, result, trace):
    if result["status"] != case["status"]:
        fail("%s: status %d, expected %d" % (name, result["status"], case["status"]))
    if result["prepare_clamps"] or result["rotation_clamps"] or result["backsub_clamps"]:
        fail("%s: %d prepare, %d rotation and %d back-substitution clamps" % (
            name, result["prepare_clamps"], result["rotation_clamps"], result["backsub_clamps"]))
    if "zero_pivot" in case:
        own, later = zero_pivots(trace)
        if 21 not in own or (22, 21) not in later:
            fail("%s: no zero norm at row 21 stage 21 followed by a nonzero pivot in row 22" % name)


def write_case(folder, case, result):
    os.makedirs(folder, exist_ok=True)
    acc, block, coef = case["shifts"]
    model.write_hex(os.path.join(folder, "config.hex"),
                    config_words(case["terms"], acc, block, coef, case["blocks"]), 8)
    if case["obs"] is not None:
        model.write_hex(os.path.join(folder, "obs.hex"), case["obs"], 8)
        model.write_hex(os.path.join(folder, "pd.hex"), case["pd"], 8)
    model.write_hex(os.path.join(folder, "coef.hex"), result["coef"], 9)
    model.write_hex(os.path.join(folder, "status.hex"), [result["status"]], 8)
    model.write_hex(os.path.join(folder, "region0.hex"), result["region0"], 8)


def summary_line(name, case, result):
    acc, block, coef = case["shifts"]
    fold_entries = len(result["fold_clamps"])
    fold_events = sum(result["fold_clamps"].values())
    largest = max(max(abs(v) for v in model.unpack_complex(word, 18)) for word in result["coef"])
    return {
        "name": name,
        "blocks": case["blocks"],
        "shifts": "%d / %d / %d" % (acc, block, coef),
        "status": result["status"],
        "fold": "%d entries, %d clamps" % (fold_entries, fold_events) if fold_entries else "none",
        "largest": largest,
        "singular": " ".join(str(k) for k in result["singular_diagonals"]) or "none",
        "note": case["note"],
    }


README_HEAD = """\
Test cases
==========

This folder is generated by ``tests/gen_cases.py`` from the model in
``model/brookite_model.py``. Regenerate it with ``python3 tests/gen_cases.py``
after any change to the model or the generator, and never edit it by hand.
``python3 model/test_model.py`` checks that the files on disk equal what the
generator writes now. ``python3 model/brookite_model.py tests/cases/NAME
--trace rotations`` prints the expected coefficients of a case with the
rotation trace.

Every file is ``$readmemh`` text with one hex word a line. A case without
``obs.hex`` and ``pd.hex`` has no fold. Its ``region0.hex`` is written to
region 0 over AXI and solved with the shifts of ``config.hex``, and its
``BLOCKS`` word is 0.

.. list-table::
   :header-rows: 1

   * - File
     - Words
     - Content
   * - ``config.hex``
     - 26 x 32 bits
     - ``SHIFT``, ``BLOCKS``, flags (bit 0 ``NEW_ACC``), ``TERM[0]`` to
       ``TERM[22]``, as written to the registers
   * - ``obs.hex``, ``pd.hex``
     - ``BLOCKS`` x 512 x 32 bits
     - capture stream in order, Q in [31:16], I in [15:0]
   * - ``coef.hex``
     - 23 x 36 bits
     - coefficients 0 to 22 as on ``coef_data``, Q in [35:18], I in [17:0]
   * - ``status.hex``
     - 1 x 32 bits
     - bit 0 saturation sticky after the solve, bit 1 singular
   * - ``region0.hex``
     - 1536 x 32 bits
     - region 0 after the fold or as written, word ``tile * 256 + bank * 128 + address``
       (bank 0 I, bank 1 Q), zero where no entry is stored

.. list-table::
   :header-rows: 1

   * - Case
     - Blocks
     - Shifts (acc / block / coef)
     - Status
     - Fold saturation
     - Zero diagonals
     - Largest coefficient part
     - Purpose
"""


def render_readme(lines):
    text = README_HEAD
    for line in lines:
        text += "   * - ``%s``\n" % line["name"]
        text += "     - %d\n" % line["blocks"]
        text += "     - %s\n" % line["shifts"]
        text += "     - %d\n" % line["status"]
        text += "     - %s\n" % line["fold"]
        text += "     - %s\n" % line["singular"]
        text += "     - %d\n" % line["largest"]
        text += "     - %s\n" % line["note"]
    return text


def main():
    parser = argparse.ArgumentParser(description="write the brookite-dpd test cases")
    parser.add_argument("--out", default=CASES_DIR, help="output folder (default tests/cases)")
    options = parser.parse_args()

    lines = []
    for name, build in CASES:
        case = build()
        acc, block, coef = case["shifts"]
        config = config_words(case["terms"], acc, block, coef, case["blocks"])
        trace = []
        result = model.run_case(config, case["obs"], case["pd"], case.get("matrix"), rotation_trace=trace)
        check_result(name, case, result, trace)
        write_case(os.path.join(options.out, name), case, result)
        line = summary_line(name, case, result)
        lines.append(line)
        print("%-16s blocks %d  shifts %-10s status %d  fold saturation %s  zero diagonals %s  "
              "clamps: prepare %d rotation %d back-substitution %d coefficient %d  largest %d" % (
                  name, case["blocks"], line["shifts"], result["status"], line["fold"], line["singular"],
                  result["prepare_clamps"], result["rotation_clamps"], result["backsub_clamps"],
                  result["coef_clamps"], line["largest"]))
        if "zero_pivot" in case:
            row, stage, source, zeros = case["zero_pivot"]
            print("%-16s zero norm at row %d stage %d (term %d repeated), zero rotations %s" % (
                "", row, stage, source, zeros))
        if "halfway" in case:
            print("%-16s u half-way at %s" % ("", case["halfway"]))

    with open(os.path.join(options.out, "README.rst"), "w") as handle:
        handle.write(render_readme(lines))


if __name__ == "__main__":
    main()

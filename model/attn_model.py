#!/usr/bin/env python3
"""Bit-exact reference model of the attn_engine attention engine."""

import argparse
import math
import os
import random
import sys

DIMS = 64
KEYS = 128
QUERY_BEATS = 4
TILE_BEATS = 512
OUTPUT_BEATS = 8
SLOTS = 32
BANKS = 4

LOG2E = 47274

EXP2_TABLE = (
    65536, 64132, 62757, 61413, 60097, 58809, 57549, 56316,
    55109, 53928, 52773, 51642, 50535, 49452, 48393, 47356,
    46341, 45348, 44376, 43425, 42495, 41584, 40693, 39821,
    38968, 38133, 37316, 36516, 35734, 34968, 34219, 33486,
    32768,
)

SUM_MIN = 255
SUM_MAX = KEYS * 255
RECIP_MIN = 514
RECIP_MAX = 65793


# rounding and saturation

def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rhe_div(value, divisor):
    if divisor <= 0:
        raise ValueError("divisor must be positive")
    quotient = value // divisor
    remainder = value - quotient * divisor
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
    return quotient


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def sat8(value):
    return clamp(value, -128, 127)


def satu8(value):
    return clamp(value, 0, 255)


# steps 1 to 3: scores

def raw_scores(query, keys):
    return [sum(q * k for q, k in zip(query, key_row)) for key_row in keys]


def scale_score(raw, score_scale):
    return sat16(rhe(raw * score_scale, 16))


def row_max(scores):
    return max(scores)


# steps 4 to 8: probabilities

def exp2_fields(delta):
    y = rhe(delta * LOG2E, 7)
    shift = y >> 16
    fraction = y & 0xFFFF
    index = fraction >> 11
    rest = fraction & 0x7FF
    return y, shift, index, rest


def exp2_mantissa(index, rest):
    upper = EXP2_TABLE[index]
    lower = EXP2_TABLE[index + 1]
    return upper - rhe((upper - lower) * rest, 11)


def probability(delta):
    if not 0 <= delta <= 65535:
        raise ValueError("score difference out of range")
    _, shift, index, rest = exp2_fields(delta)
    return satu8(rhe(exp2_mantissa(index, rest), 8 + shift))


# steps 9 to 12: output

def row_sum(probabilities):
    return sum(probabilities)


def reciprocal(total):
    return rhe_div(1 << 24, total)


def value_accumulators(probabilities, values):
    return [sum(p * values[k][d] for k, p in enumerate(probabilities)) for d in range(DIMS)]


def output_value(accumulator, recip):
    return sat8(rhe(accumulator * recip, 24))


def attention_row(query, keys, values, score_scale):
    raw = raw_scores(query, keys)
    scores = [scale_score(r, score_scale) for r in raw]
    maximum = row_max(scores)
    probabilities = [probability(maximum - s) for s in scores]
    total = row_sum(probabilities)
    recip = reciprocal(total)
    accumulators = value_accumulators(probabilities, values)
    output = [output_value(a, recip) for a in accumulators]
    return {
        "raw": raw,
        "scores": scores,
        "max": maximum,
        "probabilities": probabilities,
        "sum": total,
        "recip": recip,
        "accumulators": accumulators,
        "output": output,
    }


# word layouts

def pack_bytes(values):
    word = 0
    for i, v in enumerate(values):
        word |= (v & 0xFF) << (8 * i)
    return word


def unpack_bytes(word, count):
    out = []
    for i in range(count):
        byte = (word >> (8 * i)) & 0xFF
        out.append(byte - 256 if byte & 0x80 else byte)
    return out


def k_tile_words(keys):
    words = []
    for d in range(DIMS):
        for j in range(KEYS // 16):
            words.append(pack_bytes([keys[16 * j + i][d] for i in range(16)]))
    return words


def v_tile_words(values):
    words = []
    for k in range(KEYS):
        for j in range(DIMS // 16):
            words.append(pack_bytes(values[k][16 * j:16 * j + 16]))
    return words


def keys_from_words(words):
    keys = [[0] * DIMS for _ in range(KEYS)]
    for b, word in enumerate(words):
        d, j = divmod(b, KEYS // 16)
        for i, byte in enumerate(unpack_bytes(word, 16)):
            keys[16 * j + i][d] = byte
    return keys


def values_from_words(words):
    values = [[0] * DIMS for _ in range(KEYS)]
    for b, word in enumerate(words):
        k, j = divmod(b, DIMS // 16)
        values[k][16 * j:16 * j + 16] = unpack_bytes(word, 16)
    return values


def tile_ram_address(beat):
    return beat // 256, beat % 256


def query_beats(query):
    return [pack_bytes(query[16 * b:16 * b + 16]) for b in range(QUERY_BEATS)]


def output_beats(output):
    return [pack_bytes(output[8 * b:8 * b + 8]) for b in range(OUTPUT_BEATS)]


def score_bank_location(slot, key):
    if not 0 <= slot < SLOTS:
        raise ValueError("slot out of range")
    bank = slot % BANKS
    address = (slot // BANKS) * (KEYS // 4) + key // 4
    low_bit = 16 * (key % 4)
    return bank, address, low_bit


def score_bank_word(fields):
    word = 0
    for i, field in enumerate(fields):
        word |= (field & 0xFFFF) << (16 * i)
    return word


# test vectors

def random_int8(rng):
    return rng.getrandbits(8) - 128


def random_matrix(rng, rows, columns):
    return [[random_int8(rng) for _ in range(columns)] for _ in range(rows)]


def random_job(rng, score_scale, rows):
    keys = random_matrix(rng, KEYS, DIMS)
    values = random_matrix(rng, KEYS, DIMS)
    queries = random_matrix(rng, rows, DIMS)
    return score_scale, keys, values, queries


def extreme_job(rng):
    # dims 0-15 equal for every key, 16-31 favour key 0, 32-63 random extremes
    keys = []
    for k in range(KEYS):
        row = [127] * 16
        row += [127 if k == 0 else -128] * 16
        row += [rng.choice((-128, 127)) for _ in range(32)]
        keys.append(row)

    # dims 0-7 all 127, 8-15 all -128, the rest random extremes
    values = []
    for k in range(KEYS):
        row = [127] * 8 + [-128] * 8
        row += [rng.choice((-128, 127)) for _ in range(48)]
        values.append(row)

    def only(ranges, level):
        q = [0] * DIMS
        for low, high in ranges:
            for d in range(low, high):
                q[d] = level
        return q

    queries = [
        [0] * DIMS,
        only([(0, 16)], 127),
        only([(0, 16)], -128),
        only([(0, 1)], 1),
        only([(16, 32)], 127),
        only([(16, 32)], -128),
        only([(16, 17)], 1),
        only([(16, 18)], 1),
        only([(32, 64)], 127),
        only([(32, 64)], -128),
        [127] * DIMS,
        [-128] * DIMS,
        [127 if d % 2 == 0 else -128 for d in range(DIMS)],
    ]
    while len(queries) < 20:
        queries.append([rng.choice((-128, 0, 127)) for _ in range(DIMS)])
    return 0xFFFF, keys, values, queries


def scale_zero_job(rng):
    keys = random_matrix(rng, KEYS, DIMS)
    # every p is 255, so dims 0-15 must give 127 and 16-31 give -128
    values = [[127] * 16 + [-128] * 16 + [random_int8(rng) for _ in range(32)] for _ in range(KEYS)]
    queries = [[127] * DIMS, [-128] * DIMS] + random_matrix(rng, 2, DIMS)
    return 0, keys, values, queries


def tie_job(rng):
    # with q = 127 everywhere, key 0 scores 4032, key 1 scores 2532 (p = 1)
    # and the rest 0 (p = 0), so the sum is 256 and o[d] = acc[d] / 256
    keys = [[127] * DIMS, [80] * 48 + [79] * 16]
    keys += [[1 if d % 2 == 0 else -1 for d in range(DIMS)] for _ in range(KEYS - 2)]

    # (v0, v1) pairs whose acc = 255 * v0 + v1 lands exactly on a half
    pairs = [(1, -127), (2, -126), (-1, 127), (3, -125), (-2, 126), (-3, 125)]
    values = [[0] * DIMS for _ in range(KEYS)]
    for d in range(DIMS):
        values[0][d], values[1][d] = pairs[d % len(pairs)]
    for k in range(2, KEYS):
        values[k] = [random_int8(rng) for _ in range(DIMS)]

    queries = [[127] * DIMS, [-128] * DIMS] + random_matrix(rng, 2, DIMS)
    return 0x0100, keys, values, queries


def build_jobs(seed, rows, which):
    rng = random.Random(seed)
    random_jobs = [random_job(rng, scale, rows) for scale in (0x0100, 0x0040, 0x0400)]
    if which == "random":
        return random_jobs
    extreme_jobs = [extreme_job(rng), scale_zero_job(rng), tie_job(rng)]
    if which == "extreme":
        return extreme_jobs
    return random_jobs[:2] + extreme_jobs + random_jobs[2:]


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for v in values:
            handle.write(f"{v & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def write_vectors(jobs, folder):
    total_rows = sum(len(job[3]) for job in jobs)
    if not 1 <= len(jobs) <= 8 or not 1 <= total_rows <= 256:
        raise ValueError(f"{len(jobs)} jobs and {total_rows} rows exceed the format")
    os.makedirs(folder, exist_ok=True)

    header = [len(jobs)]
    k_words = []
    v_words = []
    q_words = []
    expected = []
    maxima = []
    sums = []
    recips = []
    for score_scale, keys, values, queries in jobs:
        header += [score_scale, len(queries)]
        k_words += k_tile_words(keys)
        v_words += v_tile_words(values)
        for query in queries:
            result = attention_row(query, keys, values, score_scale)
            q_words += query_beats(query)
            expected += output_beats(result["output"])
            maxima.append(result["max"])
            sums.append(result["sum"])
            recips.append(result["recip"])

    write_lines(os.path.join(folder, "jobs.hex"), header, 8)
    write_lines(os.path.join(folder, "k_tile.hex"), k_words, 32)
    write_lines(os.path.join(folder, "v_tile.hex"), v_words, 32)
    write_lines(os.path.join(folder, "query.hex"), q_words, 32)
    write_lines(os.path.join(folder, "expected.hex"), expected, 16)
    write_lines(os.path.join(folder, "row_max.hex"), maxima, 4)
    write_lines(os.path.join(folder, "row_sum.hex"), sums, 4)
    write_lines(os.path.join(folder, "row_recip.hex"), recips, 5)
    return len(jobs), total_rows


# self-test

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def equal(self, name, got, want):
        self.checks += 1
        if got != want:
            self.failures += 1
            print(f"FAIL {name}: got {got}, expected {want}")

    def true(self, name, condition, detail=""):
        self.checks += 1
        if not condition:
            self.failures += 1
            print(f"FAIL {name} {detail}".rstrip())


def check_rounding(test):
    test.equal("rhe 2.5", rhe(5, 1), 2)
    test.equal("rhe 3.5", rhe(7, 1), 4)
    test.equal("rhe -2.5", rhe(-5, 1), -2)
    test.equal("rhe -3.5", rhe(-7, 1), -4)
    test.equal("rhe -0.75", rhe(-3, 2), -1)
    test.equal("rhe -0.25", rhe(-1, 2), 0)
    test.equal("rhe 1.5", rhe(6, 2), 2)
    test.equal("rhe 2.5 by 4", rhe(10, 2), 2)
    test.equal("rhe_div 2.5", rhe_div(5, 2), 2)
    test.equal("rhe_div 3.5", rhe_div(7, 2), 4)
    test.equal("rhe_div 1/3", rhe_div(1, 3), 0)
    test.equal("sat16 high", sat16(40000), 32767)
    test.equal("sat16 low", sat16(-40000), -32768)
    test.equal("sat8 high", sat8(128), 127)
    test.equal("sat8 low", sat8(-129), -128)
    test.equal("satu8 high", satu8(256), 255)
    test.equal("satu8 low", satu8(-1), 0)


def check_table(test):
    test.equal("table length", len(EXP2_TABLE), 33)
    for i, entry in enumerate(EXP2_TABLE):
        ideal = 65536 * 2 ** (-i / 32)
        test.true(f"table entry {i}", abs(entry - ideal) <= 0.5, f"{entry} against {ideal:.3f}")
    test.equal("log2 e", LOG2E, round(1.4426950408889634 * 2 ** 15))


def check_hand_cases(test):
    # score scaling: 65536 * 256 / 2^16 = 256, and 128 * 256 / 2^16 = 0.5 rounds to 0
    test.equal("score 1.0", scale_score(65536, 0x0100), 256)
    test.equal("score tie to 0", scale_score(128, 0x0100), 0)
    test.equal("score tie to 2", scale_score(384, 0x0100), 2)
    test.equal("score saturates high", scale_score(1 << 20, 0xFFFF), 32767)
    test.equal("score saturates low", scale_score(-(1 << 20), 0xFFFF), -32768)

    # difference 1.0: y = 94548, shift 1, index 14, rest 340, mantissa 48393 - 172
    test.equal("exp2 fields 1.0", exp2_fields(256), (94548, 1, 14, 340))
    test.equal("mantissa 1.0", exp2_mantissa(14, 340), 48221)
    test.equal("p at 1.0", probability(256), 94)
    test.equal("p at 0", probability(0), 255)
    test.equal("p at 65535", probability(65535), 0)

    # top of the table: entry 31 with rest 2047 interpolates down to 32768
    test.equal("mantissa top", exp2_mantissa(31, 2047), 32768)

    # difference 1500: y = 553992, shift 8, and the mantissa rounds to p = 1
    test.equal("exp2 fields 1500", exp2_fields(1500), (553992, 8, 14, 1032))
    test.equal("p at 1500", probability(1500), 1)

    test.equal("recip min", reciprocal(32640), 514)
    test.equal("recip max", reciprocal(255), 65793)
    test.equal("recip 12193", reciprocal(12193), 1376)
    test.equal("recip 256", reciprocal(256), 65536)

    # output ties at recip 2^16: acc / 256
    test.equal("o 0.5", output_value(128, 65536), 0)
    test.equal("o 1.5", output_value(384, 65536), 2)
    test.equal("o 2.5", output_value(640, 65536), 2)
    test.equal("o -0.5", output_value(-128, 65536), 0)
    test.equal("o -1.5", output_value(-384, 65536), -2)
    test.equal("o -2.5", output_value(-640, 65536), -2)
    test.equal("o all 127", output_value(127 * 32640, 514), 127)
    test.equal("o all -128", output_value(-128 * 32640, 514), -128)

    # whole row: q = 64, key 0 = 16 (score 1.0), other keys 0 (score 0)
    query = [64] * DIMS
    keys = [[16] * DIMS] + [[0] * DIMS for _ in range(KEYS - 1)]
    values = [[100] * DIMS] + [[-1] * DIMS for _ in range(KEYS - 1)]
    result = attention_row(query, keys, values, 0x0100)
    test.equal("row raw 0", result["raw"][0], 65536)
    test.equal("row max", result["max"], 256)
    test.equal("row p 0", result["probabilities"][0], 255)
    test.equal("row p 1", result["probabilities"][1], 94)
    test.equal("row sum", result["sum"], 12193)
    test.equal("row recip", result["recip"], 1376)
    test.equal("row acc", result["accumulators"][0], 13562)
    test.equal("row output", result["output"], [1] * DIMS)


def check_layouts(test, rng):
    keys = random_matrix(rng, KEYS, DIMS)
    values = random_matrix(rng, KEYS, DIMS)
    k_words = k_tile_words(keys)
    v_words = v_tile_words(values)
    test.equal("k words", len(k_words), TILE_BEATS)
    test.equal("v words", len(v_words), TILE_BEATS)
    test.true("k round trip", keys_from_words(k_words) == keys)
    test.true("v round trip", values_from_words(v_words) == values)

    # word 8d + j holds keys 16j .. 16j+15 at dimension d, byte i in bits 8i+7:8i
    test.equal("k word 17 byte 3", unpack_bytes(k_words[17], 16)[3], keys[16 + 3][2])
    test.equal("v word 9 byte 5", unpack_bytes(v_words[9], 16)[5], values[2][16 + 5])
    test.equal("k word 255 ram", tile_ram_address(255), (0, 255))
    test.equal("k word 256 ram", tile_ram_address(256), (1, 0))

    ramp = [i - 32 for i in range(DIMS)]
    test.equal("query beat 0", query_beats(ramp)[0], 0xefeeedecebeae9e8e7e6e5e4e3e2e1e0)
    test.equal("output beat 7", output_beats(ramp)[7], 0x1f1e1d1c1b1a1918)
    test.equal("bank of slot 6 key 5", score_bank_location(6, 5), (2, 33, 16))
    test.equal("bank of slot 31 key 127", score_bank_location(31, 127), (3, 255, 48))
    test.equal("bank word", score_bank_word([0x0001, 0xFFFF, 0x00FF, 0x8000]), 0x800000FFFFFF0001)


def check_rows(test, rng):
    cases = [
        (query, keys, values, scale)
        for scale, keys, values, queries in build_jobs(rng.getrandbits(32), 4, "all")
        for query in queries
    ]
    for number, (query, keys, values, scale) in enumerate(cases):
        result = attention_row(query, keys, values, scale)
        top = result["scores"].index(result["max"])
        test.true(f"row {number} raw range", all(abs(r) <= 1 << 20 for r in result["raw"]))
        test.equal(f"row {number} p at max", result["probabilities"][top], 255)
        test.true(f"row {number} sum range", SUM_MIN <= result["sum"] <= SUM_MAX, str(result["sum"]))
        test.true(f"row {number} recip range", RECIP_MIN <= result["recip"] <= RECIP_MAX)
        test.true(f"row {number} acc range", all(abs(a) < 1 << 23 for a in result["accumulators"]))

        # the reciprocal adds at most 128 * 32640 / 2^25 to the output's rounding error
        exact = [a / result["sum"] for a in result["accumulators"]]
        error = max(abs(o - e) for o, e in zip(result["output"], exact))
        test.true(f"row {number} output error", error <= 0.625, f"{error:.3f}")

    # p never rises with the difference, is 0 from shift 9 on, and stays near 256 e^(-delta / 256)
    previous = 255
    rises = []
    late = []
    worst = 0.0
    for delta in range(65536):
        p = probability(delta)
        worst = max(worst, abs(p - min(255.0, 256.0 * math.exp(-delta / 256))))
        if p > previous:
            rises.append(delta)
        if exp2_fields(delta)[1] >= 9 and p != 0:
            late.append(delta)
        previous = p
    test.true("p never rises", not rises, str(rises[:4]))
    test.true("p is 0 from shift 9", not late, str(late[:4]))
    test.true("p error", worst <= 0.51, f"{worst:.4f}")


def selftest():
    test = SelfTest()
    rng = random.Random(2024)
    check_rounding(test)
    check_table(test)
    check_hand_cases(test)
    check_layouts(test, rng)
    check_rows(test, rng)
    if test.failures:
        print(f"SELFTEST FAIL: {test.failures} of {test.checks} checks failed")
        return 1
    print(f"SELFTEST PASS: {test.checks} checks")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write a test vector set")
    vectors.add_argument("--seed", type=int, required=True)
    vectors.add_argument("--rows", type=int, required=True, help="rows of each random job")
    vectors.add_argument("--set", choices=("all", "random", "extreme"), default="all")
    vectors.add_argument("--out", required=True)
    commands.add_parser("selftest", help="check the model against its invariants and worked cases")
    args = parser.parse_args()

    if args.command == "selftest":
        return selftest()
    jobs = build_jobs(args.seed, args.rows, args.set)
    try:
        count, rows = write_vectors(jobs, args.out)
    except ValueError as error:
        parser.error(str(error))
    print(f"wrote {count} jobs and {rows} rows to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

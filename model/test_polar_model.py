import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import polar_model as pm  # noqa: E402


def code(n, k, seed):
    frozen = pm.frozen_mask(n, k)
    u = pm.random_source(n, frozen, seed)
    return frozen, u, pm.encode(u)


def noiseless(x):
    return [-31 if bit else 31 for bit in x]


# Literal transcription of the decoding rule, slow but close to the text. The
# inner right columns start with junk and are forced to zero on read during the
# first left sweep, as the hardware does.
def reference_decode(llrs, frozen, iter_cap, norm, es_en, junk_seed=0):
    size = len(llrs)
    n = size.bit_length() - 1
    junk = random.Random(junk_seed)
    L = [[0] * size for _ in range(n + 1)]
    R = [[junk.randint(-31, 31) for _ in range(size)] for _ in range(n + 1)]
    L[n] = [-31 if v == -32 else v for v in llrs]
    R[0] = [31 if f else 0 for f in frozen]

    def f(a, b):
        s = -1 if (a < 0) != (b < 0) else 1
        return s * (min(abs(a), abs(b)) * (norm + 1) // 8)

    def sat(v):
        return max(-31, min(31, v))

    t_max = max(1, iter_cap)
    for t in range(1, t_max + 1):
        for c in range(n - 1, -1, -1):
            def right(i):
                return 0 if t == 1 and 1 <= c <= n - 1 else R[c][i]
            for i in range(size):
                if i >> c & 1:
                    continue
                j = i + 2 ** c
                new_i = f(L[c + 1][i], L[c + 1][j] + right(j))
                new_j = sat(f(L[c + 1][i], right(i)) + L[c + 1][j])
                L[c][i], L[c][j] = new_i, new_j
        for c in range(n):
            for i in range(size):
                if i >> c & 1:
                    continue
                j = i + 2 ** c
                new_i = f(R[c][i], L[c + 1][j] + R[c][j])
                new_j = sat(f(R[c][i], L[c + 1][i]) + R[c][j])
                R[c + 1][i], R[c + 1][j] = new_i, new_j
        u = [int(L[0][i] + R[0][i] < 0) for i in range(size)]
        x = [int(L[n][i] + R[n][i] < 0) for i in range(size)]
        v = list(u)
        for c in range(n):
            for i in range(size):
                if not i >> c & 1:
                    v[i] ^= v[i + 2 ** c]
        if es_en and v == x:
            return u, t, True
    return u, t_max, False


# Arithmetic

def test_sat_corners():
    assert pm.sat(0) == 0
    assert pm.sat(31) == 31
    assert pm.sat(32) == 31
    assert pm.sat(62) == 31
    assert pm.sat(-31) == -31
    assert pm.sat(-32) == -31
    assert pm.sat(-62) == -31


def test_f_check_by_hand():
    # equal magnitudes, norm 7 keeps the minimum
    assert pm.f_check(10, 10, 7) == 10
    assert pm.f_check(10, -10, 7) == -10
    assert pm.f_check(-10, -10, 7) == 10
    # zero gives zero whatever the other sign
    assert pm.f_check(0, -20, 6) == 0
    assert pm.f_check(-20, 0, 6) == 0
    # 31 * 7 = 217, floor(217 / 8) = 27
    assert pm.f_check(-31, 31, 6) == -27
    assert pm.f_check(-31, -31, 6) == 27
    # norm 0: 31 * 1 / 8 floors to 3, 7 / 8 floors to 0
    assert pm.f_check(-31, -31, 0) == 3
    assert pm.f_check(-7, 7, 0) == 0
    # 7 * 7 = 49, floor(49 / 8) = 6, sign from exactly one negative
    assert pm.f_check(-7, 7, 6) == -6
    assert pm.f_check(1, -1, 7) == -1
    assert pm.f_check(1, -1, 6) == 0
    # an unsaturated sum as the second argument
    assert pm.f_check(31, -62, 7) == -31
    assert pm.f_check(5, 62, 6) == 4


def test_f_check_floor_is_not_truncation_of_signed_product():
    # -(13 * 5 >> 3) = -8, where floor(-65 / 8) would give -9
    assert pm.f_check(-13, 20, 4) == -8


# Encoder

def kronecker_matrix(n):
    g = [[1]]
    for _ in range(n):
        size = len(g)
        g = [[g[r % size][c % size] * (1 if r >= size or c < size else 0)
              for c in range(2 * size)] for r in range(2 * size)]
    return g


def test_kronecker_matrix_small():
    assert kronecker_matrix(1) == [[1, 0], [1, 1]]
    assert kronecker_matrix(2) == [[1, 0, 0, 0], [1, 1, 0, 0],
                                   [1, 0, 1, 0], [1, 1, 1, 1]]


def test_encode_against_matrix_product():
    rng = random.Random(5)
    for n in range(1, 6):
        g = kronecker_matrix(n)
        size = 1 << n
        for _ in range(8):
            u = [rng.randrange(2) for _ in range(size)]
            expected = [sum(u[r] * g[r][c] for r in range(size)) % 2 for c in range(size)]
            assert pm.encode(u) == expected
    assert pm.encode([0, 1]) == [1, 1]
    assert pm.encode([0, 0, 0, 1]) == [1, 1, 1, 1]
    assert pm.encode([1, 0, 0, 0]) == [1, 0, 0, 0]


# Single stages, N = 32

def test_left_stage_by_hand():
    upper = [0] * 32
    right = [0] * 32
    # pair (0, 16) of stage 4
    upper[0], upper[16], right[0], right[16] = 12, -20, -9, 5
    # pair (5, 21)
    upper[5], upper[21], right[5], right[21] = 30, 25, 20, -25
    # pair (3, 19)
    upper[3], upper[19], right[3], right[19] = -31, -31, -31, -31
    out = pm.left_stage(upper, right, 4, 6)

    # f(12, -20 + 5) = -floor(12 * 7 / 8) = -10
    assert out[0] == -10
    # f(12, -9) = -floor(63 / 8) = -7, then -7 - 20
    assert out[16] == -27
    # f(30, 25 - 25) = 0
    assert out[5] == 0
    # f(30, 20) = floor(140 / 8) = 17, then 17 + 25 saturates
    assert out[21] == 31
    # f(-31, -62) = 27, and f(-31, -31) - 31 = 27 - 31
    assert out[3] == 27
    assert out[19] == -4
    assert all(out[i] == 0 for i in range(32) if i not in (0, 16, 3, 19, 5, 21))


def test_right_stage_by_hand():
    right = [0] * 32
    upper = [0] * 32
    right[0], right[1], right[2] = 31, 31, 31
    upper[0], upper[1], upper[2], upper[3], upper[4] = -6, -31, 13, -9, 20

    out = pm.right_stage(right, upper, 0, 6)
    # f(31, -31 + 31) = 0, and f(31, -6) + 31 = -5 + 31
    assert out[0] == 0
    assert out[1] == 26
    # f(31, -9 + 0) = -floor(63 / 8), and f(31, 13) + 0 = floor(91 / 8)
    assert out[2] == -7
    assert out[3] == 11
    # a zero prior passes nothing on
    assert out[4] == 0 and out[5] == 0

    out = pm.right_stage(right, upper, 0, 7)
    assert out[1] == 25
    assert out[3] == 13


def test_first_iteration_by_hand_n5():
    # Only row 31 carries data and its row of G is all ones, so the channel is
    # -8 everywhere. Rows 30 and 31 are second rows of every pair above stage 0,
    # so with R zero L[1][30] = L[1][31] = -8. Stage 0 gives
    # L[0][31] = f(-8, R[0][30] = 31) - 8 = -16, hence u31 = 1.
    frozen = [True] * 31 + [False]
    result = pm.decode([-8] * 32, frozen, 1, 7, 0)
    assert result == pm.Result([0] * 31 + [1], 1, False)


# Decoder

def test_decode_matches_literal_transcription():
    rng = random.Random(11)
    for case in range(24):
        n = 5 + case % 5
        size = 1 << n
        if case % 3 == 0:
            llrs = [rng.randint(-32, 31) for _ in range(size)]
            frozen = [rng.random() < 0.5 for _ in range(size)]
        else:
            frozen, _, x = code(n, size // 2 + rng.randint(-8, 8), case)
            llrs = pm.channel_llrs(x, rng.uniform(-1.0, 3.0), case, rng.choice((1.0, 2.0, 4.0)))
            llrs[rng.randrange(size)] = -32
        iter_cap = rng.choice((0, 1, 2, 3, 5))
        norm = rng.randint(0, 7)
        es_en = rng.randint(0, 1)
        expected = reference_decode(llrs, frozen, iter_cap, norm, es_en, junk_seed=case)
        assert tuple(pm.decode(llrs, frozen, iter_cap, norm, es_en)) == expected, case


def test_noiseless_one_iteration_every_length():
    for n in range(5, 10):
        size = 1 << n
        frozen, u, x = code(n, size // 2, n)
        result = pm.decode(noiseless(x), frozen, 1, 6, 0)
        assert result.u == u
        assert result.iterations == 1 and result.early_stop is False


def test_clean_channel_stops_after_one_iteration():
    for n in range(5, 10):
        for k in (1, (1 << n) // 4, (1 << n) - 3):
            frozen, u, x = code(n, k, 100 + n)
            result = pm.decode(noiseless(x), frozen, 8, 6, 1)
            assert result == pm.Result(u, 1, True)


def test_early_stop_checks_channel_side_sums():
    # One weak channel LLR of the wrong sign. Its hard decision disagrees with
    # the code word, but L[n] + R[n] is corrected in the first iteration.
    for n in range(5, 10):
        frozen, u, x = code(n, (1 << n) // 2, n)
        llrs = noiseless(x)
        row = (1 << n) // 3
        llrs[row] = 2 if x[row] else -2
        assert pm.decode(llrs, frozen, 8, 6, 1) == pm.Result(u, 1, True)


def test_early_stop_off_runs_to_cap():
    frozen, u, x = code(7, 64, 3)
    for cap in (1, 2, 5, 8):
        result = pm.decode(noiseless(x), frozen, cap, 6, 0)
        assert result.iterations == cap and result.early_stop is False
        assert result.u == u


def test_cap_zero_acts_as_one():
    frozen, u, x = code(6, 32, 4)
    assert pm.decode(noiseless(x), frozen, 0, 6, 0) == pm.Result(u, 1, False)
    assert pm.decode(noiseless(x), frozen, 0, 6, 1) == pm.Result(u, 1, True)


def test_minus_32_taken_as_minus_31():
    frozen, _, x = code(6, 40, 9)
    llrs = pm.channel_llrs(x, 0.0, 9, 8.0)
    clipped = [-31 if v < -30 else v for v in llrs]
    widened = [-32 if v < -30 else v for v in llrs]
    assert widened != clipped
    assert pm.decode(widened, frozen, 4, 6, 1) == pm.decode(clipped, frozen, 4, 6, 1)


def test_frozen_bits_decode_zero():
    rng = random.Random(21)
    frozen = pm.frozen_mask(8, 100)
    llrs = [rng.randint(-32, 31) for _ in range(256)]
    result = pm.decode(llrs, frozen, 3, 7, 0)
    assert all(bit == 0 for bit, f in zip(result.u, frozen) if f)


def test_bad_arguments_rejected():
    frozen = [False] * 32
    for call in (lambda: pm.decode([0] * 31, frozen[:31], 1, 6, 0),
                 lambda: pm.decode([0] * 32, frozen[:16], 1, 6, 0),
                 lambda: pm.decode([32] + [0] * 31, frozen, 1, 6, 0),
                 lambda: pm.decode([0] * 32, frozen, 64, 6, 0),
                 lambda: pm.decode([0] * 32, frozen, 1, 8, 0),
                 lambda: pm.encode([0, 2])):
        try:
            call()
        except ValueError:
            continue
        raise AssertionError("accepted a bad argument")


def test_decoding_gain_at_3db():
    # Es/N0 3 dB gives about three raw bit errors in 128, so hard decisions
    # almost never give the code word.
    decoded = hard = 0
    for seed in range(20):
        frozen, u, x = code(7, 64, seed)
        llrs = pm.channel_llrs(x, 3.0, 1000 + seed)
        decoded += pm.decode(llrs, frozen, 8, 6, 1).u == u
        hard += [int(v < 0) for v in llrs] == x
    assert decoded >= 18
    assert hard <= 5


def test_decode_time_512():
    frozen, _, x = code(9, 256, 1)
    llrs = pm.channel_llrs(x, 0.5, 1)
    start = time.perf_counter()
    result = pm.decode(llrs, frozen, 8, 6, 0)
    assert result.iterations == 8
    assert time.perf_counter() - start < 0.5


# Code construction and channel

def test_frozen_mask_construction():
    # z of N = 4 at erasure 1/2: 15/16, 9/16, 7/16, 1/16
    assert pm.frozen_mask(2, 2) == [True, True, False, False]
    assert pm.frozen_mask(2, 1) == [True, True, True, False]
    for n in range(5, 10):
        size = 1 << n
        assert sum(pm.frozen_mask(n, size // 2)) == size // 2
        assert all(pm.frozen_mask(n, 0)) and not any(pm.frozen_mask(n, size))
        smaller = pm.frozen_mask(n, size // 2 - 3)
        larger = pm.frozen_mask(n, size // 2 - 2)
        assert all(s or not l for s, l in zip(smaller, larger))
        assert smaller[0] and not smaller[size - 1]


def test_channel_and_source_helpers():
    frozen, u, x = code(7, 64, 2)
    assert all(bit == 0 for bit, f in zip(u, frozen) if f)
    assert u == pm.random_source(7, frozen, 2)
    assert u != pm.random_source(7, frozen, 3)

    llrs = pm.channel_llrs(x, 2.0, 5)
    assert llrs == pm.channel_llrs(x, 2.0, 5)
    assert all(-31 <= v <= 31 for v in llrs)
    # at 30 dB every LLR is 2 / sigma^2 far beyond the range
    assert pm.channel_llrs(x, 30.0, 5) == noiseless(x)
    # at -20 dB the noise dominates and some signs flip
    assert [int(v < 0) for v in pm.channel_llrs(x, -20.0, 5)] != x


# Stream formats

def test_input_beats_layout_n5():
    frozen = [False] * 32
    frozen[0] = frozen[31] = True
    llrs = [0] * 32
    llrs[0], llrs[1], llrs[2], llrs[31] = -32, 31, -1, -31
    beats = pm.input_beats(5, 0x3C, frozen, llrs)
    assert beats == [
        (1, 0x3C05),
        (0, 1 | 1 << 31),
        (0, 0b100000 | 0b011111 << 6 | 0b111111 << 12 | 0b100001 << 186),
    ]


def test_input_beat_counts():
    for n, masks in ((5, 1), (6, 1), (7, 1), (8, 2), (9, 3)):
        size = 1 << n
        frozen, _, x = code(n, size // 2, n)
        beats = pm.input_beats(n, n, frozen, noiseless(x))
        assert len(beats) == 1 + masks + size // 32
        assert [first for first, _ in beats] == [1] + [0] * (masks + size // 32)
    assert len(pm.input_beats(3, 1)) == 20
    frozen, _, x = code(9, 256, 0)
    assert pm.input_beats(12, 1, frozen, noiseless(x))[1:] == \
        pm.input_beats(9, 1, frozen, noiseless(x))[1:]


def test_output_beats_layout():
    u = [0] * 128
    u[0] = u[67] = u[127] = 1
    beats = pm.output_beats(u, 0xA5, 7, 12, True, False)
    assert beats[0] == (0, 1)
    assert beats[1] == (0, 1 << 3 | 1 << 63)
    assert beats[2:8] == [(0, 0)] * 6
    assert beats[8] == (1, 0xA5 | 7 << 8 | 12 << 12 | 1 << 18)
    assert pm.output_beats([], 2, 13, 0, False, True)[8] == (1, 2 | 13 << 8 | 1 << 19)


# Stream model

def run(model, beats):
    out = []
    for first, data in beats:
        out += model.push(first, data)
    return out


def expected_output(n, tag, frozen, llrs, config):
    result = pm.decode(llrs, frozen, config.iter_cap, config.norm, config.es_en)
    return pm.output_beats(result.u, tag, n, result.iterations, result.early_stop, False)


def test_stream_round_trip():
    config = pm.Config(iter_cap=6, norm=5, es_en=1)
    model = pm.StreamModel(config)
    for n in range(5, 10):
        size = 1 << n
        frozen, _, x = code(n, size // 2, 30 + n)
        llrs = pm.channel_llrs(x, 1.0, 30 + n)
        llrs[1] = -32
        out = run(model, pm.input_beats(n, 0x80 + n, frozen, llrs))
        assert out == expected_output(n, 0x80 + n, frozen, llrs, config)
    assert model.count == 5
    assert model.status == out[-1][1]


def test_stream_ignores_reserved_and_unused_mask_bits():
    config = pm.Config()
    frozen, _, x = code(6, 20, 8)
    llrs = pm.channel_llrs(x, 1.0, 8)
    plain = pm.input_beats(6, 9, frozen, llrs)
    noisy = pm.input_beats(6, 9, frozen, llrs, reserved=0xF0 | 0xABC << 16)
    noisy[1] = (0, noisy[1][1] | ((1 << 192) - 1) ^ ((1 << 64) - 1))
    assert noisy != plain
    assert run(pm.StreamModel(config), noisy) == expected_output(6, 9, frozen, llrs, config)


def test_stream_config_forms():
    assert pm.Config.from_register(0x00010608) == pm.Config(8, 6, 1)
    assert pm.StreamModel().config == pm.Config(8, 6, 1)
    assert pm.StreamModel({"iter_cap": 3, "norm": 2, "es_en": 0}).config == pm.Config(3, 2, 0)

    frozen, _, x = code(7, 64, 6)
    beats = pm.input_beats(7, 1, frozen, noiseless(x))
    model = pm.StreamModel({"iter_cap": 4, "norm": 6, "es_en": 0})
    assert (run(model, beats)[-1][1] >> 12) & 0x3F == 4
    model.config = pm.Config(iter_cap=4, norm=6, es_en=1)
    assert (run(model, beats)[-1][1] >> 12) & 0x7F == 1 | 1 << 6


def test_stream_length_error():
    model = pm.StreamModel()
    for field in (0, 3, 4, 10, 15):
        beats = pm.input_beats(field, 0x40 + field, filler_seed=field)
        assert len(beats) == 20
        assert run(model, beats[:-1]) == []
        out = model.push(*beats[-1])
        assert out == [(0, 0)] * 8 + [(1, 0x40 + field | field << 8 | 1 << 19)]

    # a good code word after a length error
    frozen, u, x = code(5, 16, 1)
    out = run(model, pm.input_beats(5, 7, frozen, noiseless(x)))
    assert out == pm.output_beats(u, 7, 5, 1, True, False)
    assert model.count == 6


def test_stream_in_first_rules():
    config = pm.Config()
    frozen, u, x = code(8, 128, 12)
    word = pm.input_beats(8, 0x11, frozen, noiseless(x))
    expected = pm.output_beats(u, 0x11, 8, 1, True, False)
    model = pm.StreamModel(config)

    # beats before the first descriptor are discarded
    assert run(model, [(0, 123), (0, (1 << 192) - 1)]) == []
    assert run(model, word) == expected

    # in_first inside a code word drops the partial one
    other = pm.input_beats(8, 0x22, frozen, noiseless(x))
    assert run(model, other[:6] + word) == expected

    # in_first inside a length-error code word drops it too
    assert run(model, pm.input_beats(11, 0x33)[:10] + word) == expected

    # beats after a complete code word are discarded until in_first
    assert run(model, word + [(0, 5)] * 30 + word) == expected + expected

    # a descriptor at the last beat restarts the word
    assert run(model, word[:-1] + word) == expected

    # outputs keep arrival order
    bad = pm.input_beats(2, 0x44)
    out = run(model, word + bad + other)
    assert [data & 0xFF for last, data in out if last] == [0x11, 0x44, 0x22]
    assert model.count == 9


def test_stream_reset():
    frozen, u, x = code(6, 30, 13)
    word = pm.input_beats(6, 0x55, frozen, noiseless(x))
    expected = pm.output_beats(u, 0x55, 6, 1, True, False)
    model = pm.StreamModel()
    assert run(model, word) == expected
    status = model.status

    # a partial word is lost, beats before the next in_first are discarded
    assert run(model, word[:3]) == []
    model.reset()
    assert model.count == 0 and model.status == status
    assert run(model, word[3:]) == []
    assert run(model, word) == expected
    assert model.count == 1


if __name__ == "__main__":
    failed = 0
    start = time.perf_counter()
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed "
          f"in {time.perf_counter() - start:.1f} s")
    sys.exit(1 if failed else 0)

"""Bit-exact reference model of polar_decoder, with code and channel helpers."""

import math
import random
from collections import namedtuple
from dataclasses import dataclass
from fractions import Fraction
from functools import lru_cache

MESSAGE_MAX = 31
LLR_WIDTH = 6
IN_WIDTH = 192
OUT_WIDTH = 64
MAX_LOG2N = 9
MIN_LOG2N = 5
MAX_SIZE = 1 << MAX_LOG2N
MALFORMED_BEATS = 19
OUT_DATA_BEATS = MAX_SIZE // OUT_WIDTH

Result = namedtuple("Result", "u iterations early_stop")


# Message arithmetic

def sat(v):
    if v > MESSAGE_MAX:
        return MESSAGE_MAX
    if v < -MESSAGE_MAX:
        return -MESSAGE_MAX
    return v


def f_check(a, b, norm):
    magnitude = (min(abs(a), abs(b)) * (norm + 1)) >> 3
    return -magnitude if (a < 0) != (b < 0) else magnitude


@lru_cache(maxsize=None)
def _scale_table(norm):
    # The table covers two unsaturated sums, though one argument is always stored.
    return tuple((m * (norm + 1)) >> 3 for m in range(2 * MESSAGE_MAX + 1))


@lru_cache(maxsize=None)
def stage_pairs(size, c):
    span = 1 << c
    return tuple((i, i + span) for i in range(size) if not i & span)


def left_stage(upper, right, c, norm):
    """Return L[c] from upper = L[c+1] and right = R[c]."""
    scale = _scale_table(norm)
    out = [0] * len(upper)
    for i, j in stage_pairs(len(upper), c):
        a = upper[i]
        b = upper[j] + right[j]
        m = scale[min(a if a >= 0 else -a, b if b >= 0 else -b)]
        out[i] = -m if (a < 0) != (b < 0) else m

        b = right[i]
        m = scale[min(a if a >= 0 else -a, b if b >= 0 else -b)]
        v = (-m if (a < 0) != (b < 0) else m) + upper[j]
        out[j] = MESSAGE_MAX if v > MESSAGE_MAX else -MESSAGE_MAX if v < -MESSAGE_MAX else v
    return out


def right_stage(right, upper, c, norm):
    """Return R[c+1] from right = R[c] and upper = L[c+1]."""
    scale = _scale_table(norm)
    out = [0] * len(right)
    for i, j in stage_pairs(len(right), c):
        a = right[i]
        b = upper[j] + right[j]
        m = scale[min(a if a >= 0 else -a, b if b >= 0 else -b)]
        out[i] = -m if (a < 0) != (b < 0) else m

        b = upper[i]
        m = scale[min(a if a >= 0 else -a, b if b >= 0 else -b)]
        v = (-m if (a < 0) != (b < 0) else m) + right[j]
        out[j] = MESSAGE_MAX if v > MESSAGE_MAX else -MESSAGE_MAX if v < -MESSAGE_MAX else v
    return out


def _log2_size(size, least=0):
    n = size.bit_length() - 1
    if size < 1 or size != 1 << n or n < least:
        raise ValueError(f"length {size} is not a power of two of at least {1 << least}")
    return n


def encode(u):
    v = [int(bit) for bit in u]
    if any(bit not in (0, 1) for bit in v):
        raise ValueError("encode takes bits")
    size = len(v)
    _log2_size(size)
    span = 1
    while span < size:
        for i, j in stage_pairs(size, span.bit_length() - 1):
            v[i] ^= v[j]
        span <<= 1
    return v


# Decoder

def decode(llrs, frozen, iter_cap, norm, es_en):
    size = len(llrs)
    n = _log2_size(size, 1)
    if len(frozen) != size:
        raise ValueError("frozen mask and LLRs differ in length")
    if not 0 <= iter_cap <= 63 or not 0 <= norm <= 7:
        raise ValueError("iter_cap or norm outside its register field")
    if any(not -32 <= llr <= MESSAGE_MAX for llr in llrs):
        raise ValueError("LLR outside -32..31")

    left = [None] * (n + 1)
    right = [[0] * size for _ in range(n + 1)]
    left[n] = [-MESSAGE_MAX if llr == -32 else int(llr) for llr in llrs]
    right[0] = [MESSAGE_MAX if bit else 0 for bit in frozen]

    cap = max(1, iter_cap)
    for iteration in range(1, cap + 1):
        for c in range(n - 1, -1, -1):
            left[c] = left_stage(left[c + 1], right[c], c, norm)
        for c in range(n):
            right[c + 1] = right_stage(right[c], left[c + 1], c, norm)

        u = [1 if l + r < 0 else 0 for l, r in zip(left[0], right[0])]
        if es_en:
            x = [1 if l + r < 0 else 0 for l, r in zip(left[n], right[n])]
            if encode(u) == x:
                return Result(u, iteration, True)
    return Result(u, cap, False)


# Stream formats

def _signed_field(word, width):
    return word - (1 << width) if word >> (width - 1) else word


def _random_bits(rng, width):
    # Built from random() alone, whose sequence Python keeps across versions.
    word = 0
    for shift in range(0, width, 32):
        word |= int(rng.random() * (1 << 32)) << shift
    return word & ((1 << width) - 1)


def mask_beat_count(size):
    return -(-size // IN_WIDTH)


def llr_beat_count(size):
    return size // 32


def word_beat_count(log2n):
    """Input beats after the descriptor for a length field as received."""
    if MIN_LOG2N <= log2n <= MAX_LOG2N:
        size = 1 << log2n
        return mask_beat_count(size) + llr_beat_count(size)
    return MALFORMED_BEATS


def input_beats(log2n, tag, frozen=None, llrs=None, filler_seed=0, reserved=0):
    """Beats (first, data) of one code word on the input stream.

    A length field outside 5..9 builds a length-error code word of 19 beats
    after the descriptor, taken from frozen and llrs of 512 bits when given and
    otherwise filled with random bits from filler_seed. reserved is OR-ed into
    the descriptor's reserved bits.
    """
    if not 0 <= log2n <= 15 or not 0 <= tag <= 255:
        raise ValueError("log2n or tag outside its field")
    if reserved & 0xFF0F or not 0 <= reserved < 1 << IN_WIDTH:
        raise ValueError("reserved bits overlap a descriptor field")
    beats = [(1, log2n | tag << 8 | reserved)]

    valid = MIN_LOG2N <= log2n <= MAX_LOG2N
    if not valid and frozen is None and llrs is None:
        rng = random.Random(filler_seed)
        beats += [(0, _random_bits(rng, IN_WIDTH)) for _ in range(MALFORMED_BEATS)]
        return beats

    size = 1 << log2n if valid else MAX_SIZE
    if frozen is None or llrs is None or len(frozen) != size or len(llrs) != size:
        raise ValueError(f"frozen mask and LLRs must both have {size} entries")

    # mask beats
    for k in range(mask_beat_count(size)):
        data = 0
        for i, bit in enumerate(frozen[IN_WIDTH * k:IN_WIDTH * (k + 1)]):
            if bit:
                data |= 1 << i
        beats.append((0, data))

    # LLR beats
    for k in range(llr_beat_count(size)):
        data = 0
        for j, llr in enumerate(llrs[32 * k:32 * (k + 1)]):
            if not -32 <= llr <= MESSAGE_MAX:
                raise ValueError("LLR outside -32..31")
            data |= (llr & 0x3F) << (LLR_WIDTH * j)
        beats.append((0, data))
    return beats


def status_word(tag, log2n_field, iterations, early_stop, length_error):
    if not (0 <= tag <= 255 and 0 <= log2n_field <= 15 and 0 <= iterations <= 63):
        raise ValueError("status field out of range")
    return (tag | log2n_field << 8 | iterations << 12
            | int(bool(early_stop)) << 18 | int(bool(length_error)) << 19)


def output_beats(u, tag, log2n_field, iterations, early_stop, length_error):
    """Beats (last, data) of one code word on the output stream."""
    if len(u) > MAX_SIZE:
        raise ValueError("more than 512 source bits")
    bits = [int(bit) for bit in u] + [0] * (MAX_SIZE - len(u))
    beats = []
    for k in range(OUT_DATA_BEATS):
        data = 0
        for j, bit in enumerate(bits[OUT_WIDTH * k:OUT_WIDTH * (k + 1)]):
            if bit:
                data |= 1 << j
        beats.append((0, data))
    beats.append((1, status_word(tag, log2n_field, iterations, early_stop, length_error)))
    return beats


# Stream-level block model

@dataclass
class Config:
    iter_cap: int = 8
    norm: int = 6
    es_en: int = 1

    @classmethod
    def from_register(cls, word):
        return cls(word & 0x3F, (word >> 8) & 0x7, (word >> 16) & 0x1)


class StreamModel:
    """Input beats in, output beats out, for the rules of the input stream.

    status and count follow the STATUS and COUNT registers once the block is
    idle. A length-error code word updates them like a decoded one.
    """

    def __init__(self, config=None):
        self.config = config
        self.status = 0
        self.reset()

    @property
    def config(self):
        return self._config

    @config.setter
    def config(self, value):
        if value is None:
            value = Config()
        elif isinstance(value, dict):
            value = Config(**value)
        self._config = Config(value.iter_cap, value.norm, value.es_en)

    def reset(self):
        self._descriptor = None
        self._beats = []
        self.count = 0

    def push(self, first, data):
        if not 0 <= data < 1 << IN_WIDTH:
            raise ValueError("input beat wider than 192 bits")

        # descriptor, possibly ending a partial code word
        if first:
            self._descriptor = data
            self._beats = []
            return []

        # waiting for a descriptor
        if self._descriptor is None:
            return []

        self._beats.append(data)
        if len(self._beats) < word_beat_count(self._descriptor & 0xF):
            return []
        beats = self._finish()
        self._descriptor = None
        self._beats = []
        return beats

    def _finish(self):
        log2n = self._descriptor & 0xF
        tag = (self._descriptor >> 8) & 0xFF

        if MIN_LOG2N <= log2n <= MAX_LOG2N:
            size = 1 << log2n
            masks = mask_beat_count(size)
            mask = 0
            for k, data in enumerate(self._beats[:masks]):
                mask |= data << (IN_WIDTH * k)
            frozen = [bool(mask >> i & 1) for i in range(size)]
            llrs = [_signed_field(data >> (LLR_WIDTH * j) & 0x3F, LLR_WIDTH)
                    for data in self._beats[masks:] for j in range(32)]
            config = self._config
            result = decode(llrs, frozen, config.iter_cap, config.norm, config.es_en)
            beats = output_beats(result.u, tag, log2n, result.iterations,
                                 result.early_stop, False)
        else:
            beats = output_beats([], tag, log2n, 0, False, True)

        self.status = beats[-1][1]
        self.count = (self.count + 1) & 0xFFFF
        return beats


# Code construction and channel

# Synthetic-channel Bhattacharyya parameters for a binary erasure channel with
# design erasure probability 1/2. Exact fractions keep the ranking free of
# rounding ties. The first split acts on the channel and sets the index MSB,
# which matches x = u G with G the plain Kronecker power (no bit reversal).
@lru_cache(maxsize=None)
def bhattacharyya(n):
    z = [Fraction(1, 2)]
    for _ in range(n):
        z = [w for p in z for w in (2 * p - p * p, p * p)]
    return tuple(z)


def frozen_mask(n, k):
    size = 1 << n
    if not 0 <= k <= size:
        raise ValueError("K outside 0..N")
    z = bhattacharyya(n)
    worst_first = sorted(range(size), key=lambda i: (-z[i], i))
    frozen = [False] * size
    for i in worst_first[:size - k]:
        frozen[i] = True
    return frozen


def random_source(n, frozen, seed):
    size = 1 << n
    if len(frozen) != size:
        raise ValueError(f"frozen mask must have {size} entries")
    rng = random.Random(seed)
    return [0 if frozen_bit else int(rng.random() < 0.5) for frozen_bit in frozen]


def channel_llrs(codeword_bits, snr_db, seed, scale=2.0):
    """Quantized channel LLRs of a code word sent as BPSK over AWGN.

    Bit 0 is sent as +1 and bit 1 as -1, snr_db is Es/N0, and the noise has
    variance sigma^2 = 1 / (2 Es/N0) per symbol. The LLR 2y / sigma^2 is
    multiplied by scale (one quantization step is 1/scale), rounded half up and
    saturated to -31..31, so -32 never appears.
    """
    rng = random.Random(seed)
    variance = 1.0 / (2.0 * 10.0 ** (snr_db / 10.0))
    sigma = math.sqrt(variance)
    llrs = []
    for bit in codeword_bits:
        # Box-Muller from random(), whose sequence Python keeps across versions
        radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
        noise = sigma * radius * math.cos(2.0 * math.pi * rng.random())
        received = (1.0 - 2.0 * bit) + noise
        level = math.floor(2.0 * received / variance * scale + 0.5)
        llrs.append(max(-MESSAGE_MAX, min(MESSAGE_MAX, level)))
    return llrs

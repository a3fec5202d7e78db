# Clevedon-CDE reference model

from dataclasses import dataclass

import numpy as np

BINS = 1024
ADDRESSES = 256
CD_HYPOTHESES = 512
DGD_HYPOTHESES = 64
SLOPE_BITS = 20
SLOPE_MASK = (1 << SLOPE_BITS) - 1
MAG_BITS = 28
CONSTANTS = np.array([128, 118, 91, 49, 0], dtype=np.int64)
CD = 0
DGD = 1


# Numbers

def rne(value, shift):
    """Round value / 2^shift to nearest, ties to even (ints or integer arrays)."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up * 1


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def narrow(value, shift, width):
    return sat(rne(value, shift), width)


def negate(value):
    return sat(-value, 16)


def fits(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    value = np.asarray(value)
    return bool(value.size == 0 or (value.min() >= low and value.max() <= high))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Configuration

@dataclass(frozen=True)
class Config:
    lag_code: int = 3
    cd_start: int = 0
    cd_step: int = 0
    dgd_start: int = 0
    dgd_step: int = 0
    runs: int = 1

    @property
    def lag(self):
        return 2 * ((self.lag_code & 7) + 1)

    def registers(self):
        """Values of ring registers 0x02 to 0x0B, CONTROL without START."""
        words = [((self.runs - 1) & 15) << 4, self.lag_code & 7]
        for value in (self.cd_start, self.cd_step, self.dgd_start, self.dgd_step):
            value &= SLOPE_MASK
            words += [value & 0xFFFF, value >> 16]
        return words


# Frames and memory words

def as_frame(frame):
    frame = np.asarray(frame, dtype=np.int64)
    if frame.shape != (BINS, 2):
        raise ValueError("a frame is 1024 bins of (I, Q)")
    if not fits(frame, 16):
        raise ValueError("frame components must fit in 16 bits")
    return frame


def bin_word(i_value, q_value):
    return ((int(q_value) & 0xFFFF) << 16) | (int(i_value) & 0xFFFF)


def spec_beats(frame_x, frame_y):
    """spec_data of each of the 256 beats of a frame."""
    frame_x, frame_y = as_frame(frame_x), as_frame(frame_y)
    beats = []
    for beat in range(ADDRESSES):
        word = 0
        for slot in range(4):
            k = 4 * beat + slot
            pair = bin_word(*frame_y[k]) << 32 | bin_word(*frame_x[k])
            word |= pair << (64 * slot)
        beats.append(word)
    return beats


def frames_from_beats(beats):
    frame_x = np.zeros((BINS, 2), dtype=np.int64)
    frame_y = np.zeros((BINS, 2), dtype=np.int64)
    for beat, word in enumerate(beats):
        for slot in range(4):
            k = 4 * beat + slot
            for polarization, frame in enumerate((frame_x, frame_y)):
                for component in range(2):
                    shift = 64 * slot + 32 * polarization + 16 * component
                    frame[k, component] = to_signed(word >> shift, 16)
    return frame_x, frame_y


def capture_words(frame):
    """Words of u_cap_x or u_cap_y after capture of one polarization."""
    frame = as_frame(frame)
    words = []
    for address in range(ADDRESSES):
        word = 0
        for slot in range(4):
            word |= bin_word(*frame[4 * address + slot]) << (32 * slot)
        words.append(word)
    return words


def pilot_words(codes_x, codes_y):
    words = []
    for address in range(BINS // 16):
        word = 0
        for slot in range(16):
            k = 16 * address + slot
            word |= ((int(codes_y[k]) & 3) << 2 | (int(codes_x[k]) & 3)) << (4 * slot)
        words.append(word)
    return words


def pilot_codes(words):
    """X and Y codes of every bin from the 64 pilot memory words."""
    if len(words) != BINS // 16:
        raise ValueError("the pilot memory holds 64 words")
    nibbles = np.array([(int(words[k // 16]) >> (4 * (k % 16))) & 15 for k in range(BINS)],
                       dtype=np.int64)
    return nibbles & 3, nibbles >> 2


# Pilot strip

def remove_pilot(frame, codes):
    """Multiply by conj(j^p) with saturating negation, before narrowing."""
    frame = as_frame(frame)
    codes = np.asarray(codes, dtype=np.int64)
    i_value, q_value = frame[:, 0], frame[:, 1]
    choices_i = np.stack([i_value, q_value, negate(i_value), negate(q_value)])
    choices_q = np.stack([q_value, negate(i_value), negate(q_value), i_value])
    columns = np.arange(BINS)
    return np.stack([choices_i[codes, columns], choices_q[codes, columns]], axis=1)


def strip(frame, codes):
    return narrow(remove_pilot(frame, codes), 6, 10)


# Lag products

def conj_product(left, right):
    """Components of left * conj(right) at full width."""
    a, b = left[..., 0], left[..., 1]
    c, d = right[..., 0], right[..., 1]
    return np.stack([a * c + b * d, b * c - a * d], axis=-1)


def lag_sums(x, y, lag):
    """Unnarrowed S and C for k = 0 .. 1023-L."""
    s_wide = conj_product(x[:-lag], x[lag:]) + conj_product(y[:-lag], y[lag:])
    c_wide = conj_product(x[:-lag], y[lag:])
    assert fits(s_wide, 22) and fits(c_wide, 21)
    return s_wide, c_wide


def lag_products(x, y, lag):
    s_wide, c_wide = lag_sums(x, y, lag)
    s_term = np.zeros((BINS, 2), dtype=np.int64)
    c_term = np.zeros((BINS, 2), dtype=np.int64)
    s_term[:BINS - lag] = narrow(s_wide, 5, 16)
    c_term[:BINS - lag] = narrow(c_wide, 4, 16)
    return s_term, c_term


def bank_words(s_term, c_term):
    """bank_words(...)[b][a] is the word at address a of u_bank<b>."""
    banks = [[0] * ADDRESSES for _ in range(4)]
    for k in range(BINS):
        word = (bin_word(*c_term[k]) << 32) | bin_word(*s_term[k])
        banks[k % 4][k // 4] = word
    return banks


# Constant products and lanes

def constant_products(term):
    """P(t, i) for i = 0 .. 4, in a new last axis."""
    term = np.asarray(term, dtype=np.int64)
    return rne(term[..., None] * CONSTANTS, 7)


def phase_index(k, slope):
    k = np.asarray(k, dtype=np.int64)
    slope = np.asarray(slope, dtype=np.int64) & SLOPE_MASK
    return rne(k * slope, 16) & 15


def cos_sin(products, m):
    """t cos theta and t sin theta picked from P(t, 0 .. 4) by phase index m."""
    quadrant, r = divmod(int(m), 4)
    near, far = products[..., r], products[..., 4 - r]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return -far, near
    if quadrant == 2:
        return -near, -far
    return far, -near


def rotation_table(term):
    """Re and Im of T_k e^(-j theta) for every m (rows) and bin k (columns)."""
    term = np.asarray(term, dtype=np.int64)
    products = constant_products(term)
    assert fits(products, 17)
    real = np.zeros((16, len(term)), dtype=np.int64)
    imag = np.zeros((16, len(term)), dtype=np.int64)
    for m in range(16):
        cos_i, sin_i = cos_sin(products[:, 0], m)
        cos_q, sin_q = cos_sin(products[:, 1], m)
        real[m] = cos_i + sin_q
        imag[m] = cos_q - sin_i
    assert fits(real, 18) and fits(imag, 18)
    return real, imag


def accumulate(term, slopes):
    """Pass accumulators (I, Q) of each slope over the 256 addresses."""
    real, imag = rotation_table(term)
    slopes = np.asarray(slopes, dtype=np.int64)
    k = np.arange(BINS)
    m = phase_index(k[None, :], slopes[:, None])
    sums = []
    for table in (real, imag):
        per_address = table[m, k].reshape(len(slopes), ADDRESSES, 4).sum(axis=2)
        assert fits(per_address, 20)
        assert fits(np.cumsum(per_address, axis=1), MAG_BITS)
        sums.append(per_address.sum(axis=1))
    return sums[0], sums[1]


# Peak search

def magnitude(acc_i, acc_q):
    a, b = np.abs(acc_i), np.abs(acc_q)
    return np.maximum(a, b) + rne(np.minimum(a, b), 1)


def peak(mags, count=None):
    """Index of the first strictly greatest magnitude, both neighbours and the EQUAL flag.

    Only the first count magnitudes are in range. Any after them belong to discarded hypotheses
    of the last pass, which take no part in the search.
    """
    mags = np.asarray(mags, dtype=np.int64)
    count = len(mags) if count is None else count
    in_range = mags[:count]
    index = int(np.argmax(in_range))
    left = int(in_range[index - 1]) if index > 0 else 0
    right = int(in_range[index + 1]) if index < count - 1 else 0

    # any hypothesis but the best and its right neighbour with exactly the best's magnitude
    same = set(np.flatnonzero(in_range == in_range[index]).tolist())
    equal = int(bool(same - {index, index + 1}))
    return index, left, right, equal


def cd_slopes(cfg):
    h = np.arange(CD_HYPOTHESES, dtype=np.int64)
    return (cfg.cd_start + h * cfg.cd_step) & SLOPE_MASK


def dgd_slopes(cfg, cd_best_slope):
    h = np.arange(DGD_HYPOTHESES, dtype=np.int64)
    return (cd_best_slope + cfg.dgd_start + h * cfg.dgd_step) & SLOPE_MASK


@dataclass
class Sweep:
    kind: int
    slopes: np.ndarray
    acc_i: np.ndarray
    acc_q: np.ndarray
    mags: np.ndarray
    index: int
    left: int
    right: int
    equal: int

    @property
    def slope(self):
        return int(self.slopes[self.index])

    @property
    def mag(self):
        return int(self.mags[self.index])


def sweep(kind, term, slopes):
    acc_i, acc_q = accumulate(term, slopes)
    mags = magnitude(acc_i, acc_q)
    assert int(mags.max()) < (1 << MAG_BITS)
    index, left, right, equal = peak(mags)
    return Sweep(kind, np.asarray(slopes), acc_i, acc_q, mags, index, left, right, equal)


# Records

def best_record(kind, run_number, index, slope, mag, equal=0):
    return ((kind & 1) << 63 | (run_number & 15) << 58 | (index & 0x1FF) << 49
            | (slope & SLOPE_MASK) << 29 | (equal & 1) << 28 | (mag & ((1 << MAG_BITS) - 1)))


def neighbours_record(kind, run_number, left, right):
    mask = (1 << MAG_BITS) - 1
    return ((kind & 1) << 63 | 1 << 62 | (run_number & 15) << 58 | (left & mask) << 28
            | (right & mask))


def sweep_records(result, run_number):
    return [best_record(result.kind, run_number, result.index, result.slope, result.mag,
                        result.equal),
            neighbours_record(result.kind, run_number, result.left, result.right)]


def decode_record(word):
    fields = {"sweep": word >> 63 & 1, "part": word >> 62 & 1, "run": word >> 58 & 15}
    if fields["part"] == 0:
        fields.update(index=word >> 49 & 0x1FF, slope=word >> 29 & SLOPE_MASK,
                      equal=word >> 28 & 1, mag=word & ((1 << MAG_BITS) - 1))
    else:
        fields.update(left=word >> 28 & ((1 << MAG_BITS) - 1), right=word & ((1 << MAG_BITS) - 1))
    return fields


def format_record(word):
    fields = decode_record(word)
    name = "DGD" if fields["sweep"] else "CD "
    if fields["part"] == 0:
        return (f"{word:016x}  {name} best  run {fields['run']:2d}  index {fields['index']:3d}"
                f"  slope 0x{fields['slope']:05x}  mag {fields['mag']}  equal {fields['equal']}")
    return (f"{word:016x}  {name} neigh run {fields['run']:2d}  left {fields['left']}"
            f"  right {fields['right']}")


# Whole run

@dataclass
class Run:
    x: np.ndarray
    y: np.ndarray
    s_term: np.ndarray
    c_term: np.ndarray
    cd: Sweep
    dgd: Sweep
    records: list


def run_detail(frame_x, frame_y, pilot_memory, cfg, run_number):
    codes_x, codes_y = pilot_codes(pilot_memory)
    x = strip(frame_x, codes_x)
    y = strip(frame_y, codes_y)
    s_term, c_term = lag_products(x, y, cfg.lag)
    cd = sweep(CD, s_term, cd_slopes(cfg))
    dgd = sweep(DGD, c_term, dgd_slopes(cfg, cd.slope))
    records = sweep_records(cd, run_number) + sweep_records(dgd, run_number)
    return Run(x, y, s_term, c_term, cd, dgd, records)


def run(frame_x, frame_y, pilot_memory, cfg, run_number):
    """The four records of one run: CD best, CD neighbours, DGD best, DGD neighbours."""
    return run_detail(frame_x, frame_y, pilot_memory, cfg, run_number).records

# Clevedon-CDE model checks

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cde_model as model


@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
    (5, 2, 1), (7, 2, 2), (-5, 2, -1), (-7, 2, -2),
    (32, 6, 0), (96, 6, 2), (-32, 6, 0), (-96, 6, -2),
    (32767, 6, 512), (-32768, 6, -512),
])
def test_rne(value, shift, expected):
    assert model.rne(value, shift) == expected
    assert model.rne(np.array([value]), shift)[0] == expected


def test_negate_saturates():
    assert model.negate(-32768) == 32767
    assert model.negate(32767) == -32767

    # strip code 2 of (-32768, 5) gives (32767, -5) before narrowing
    frame = np.zeros((1024, 2), dtype=np.int64)
    frame[0] = (-32768, 5)
    codes = np.zeros(1024, dtype=np.int64)
    codes[0] = 2
    assert tuple(model.strip(frame, codes)[0]) == (511, 0)


def test_pilot_codes_rotate():
    frame = np.zeros((1024, 2), dtype=np.int64)
    frame[:4] = (640, -1344)
    codes = np.array([0, 1, 2, 3] + [0] * 1020)
    assert model.strip(frame, codes)[:4].tolist() == [[10, -21], [-21, -10], [-10, 21], [21, 10]]


def test_lag_product_by_hand():
    x = np.zeros((1024, 2), dtype=np.int64)
    y = np.zeros((1024, 2), dtype=np.int64)
    x[0], x[2] = (100, -20), (30, 40)
    y[0], y[2] = (-7, 11), (5, 3)
    s_term, c_term = model.lag_products(x, y, 2)

    # S: (2200 - 2, -4600 + 76) / 32, C: (440, -400) / 16 with a tie at 27.5
    assert tuple(s_term[0]) == (69, -141)
    assert tuple(c_term[0]) == (28, -25)
    assert not s_term[1022:].any() and not c_term[1022:].any()

    banks = model.bank_words(s_term, c_term)
    assert banks[0][0] == 0xFFE7_001C_FF73_0045


def test_constant_products():
    products = model.constant_products(np.array([64, 32, -32, -32768]))
    assert products[0].tolist() == [64, 59, 46, 24, 0]
    assert products[1].tolist() == [32, 30, 23, 12, 0]
    assert products[2].tolist() == [-32, -30, -23, -12, 0]
    assert products[3].tolist() == [-32768, -30208, -23296, -12544, 0]


def test_phase_index_and_quadrants():
    assert model.phase_index(1, 1 << 16) == 1
    assert model.phase_index(1, 1 << 15) == 0
    assert model.phase_index(3, 1 << 15) == 2
    assert model.phase_index(1023, 0xFFFFF) == 0
    products = model.constant_products(np.array([100]))[0]
    assert model.cos_sin(products, 5) == (-38, 92)
    assert model.cos_sin(products, 11) == (-38, -92)


@pytest.mark.parametrize("acc_i, acc_q, expected", [
    (-7, 3, 9), (4, -5, 7), (5, 5, 7), (-1, 0, 1), (0, 0, 0),
])
def test_magnitude(acc_i, acc_q, expected):
    assert model.magnitude(acc_i, acc_q) == expected


def test_peak_takes_first_greatest():
    assert model.peak([3, 9, 9, 1]) == (1, 3, 9, 0)
    assert model.peak([9, 2, 9]) == (0, 0, 2, 1)
    assert model.peak([1, 2, 9]) == (2, 2, 0, 0)


def equal_register(mags, count):
    """The peak search's equal register, hypothesis by hypothesis, discarded ones included."""
    best, equal, right_pending = 0, 0, False
    for h, mag in enumerate(mags):
        in_range = h < count
        take = in_range and (h == 0 or mag > best)
        if take:
            best, equal = mag, 0
        elif in_range and not right_pending and mag == best:
            equal = 1
        right_pending = take
    return equal


def sweep_of(size, best, at):
    """Magnitudes below best, with best at the given hypotheses."""
    mags = [1 + h % 7 for h in range(size)]
    for h in at:
        mags[h] = best
    return mags


@pytest.mark.parametrize("mags, count, expected", [
    ([0] * 512, 512, (0, 0, 0, 1)),
    ([0] * 64, 64, (0, 0, 0, 1)),
    ([0, 0], 2, (0, 0, 0, 0)),
    (sweep_of(512, 50, [37, 37 + 256]), 512, (37, 2, 4, 1)),
    (sweep_of(512, 50, [7, 8]), 512, (7, 7, 50, 0)),
    (sweep_of(64, 50, [63, 62]), 64, (62, 6, 50, 0)),
    ([5, 3, 5, 4, 9, 2, 1], 7, (4, 4, 2, 0)),
    ([5, 5, 5, 9, 9, 1], 6, (3, 5, 9, 0)),
    (sweep_of(512, 50, [100, 511]), 512, (100, 2, 4, 1)),
    (sweep_of(513, 50, [30, 512]), 512, (30, 2, 4, 0)),
    (sweep_of(513, 50, [0, 512]), 512, (0, 0, 2, 0)),
    (sweep_of(72, 50, [3, 67]), 64, (3, 3, 5, 0)),
    (sweep_of(72, 50, [63, 64, 70]), 64, (63, 7, 0, 0)),
], ids=["flat CD", "flat DGD", "flat of two", "alias pair", "right neighbour",
        "right neighbour at 63", "equal before the best", "equal runs before the best",
        "equal at 511", "discarded 512", "discarded 512 and best 0", "discarded DGD",
        "best 63 and discarded DGD"])
def test_equal_flag(mags, count, expected):
    assert model.peak(mags, count) == expected
    assert equal_register(mags, count) == expected[3]


def test_equal_set_before_the_best_is_cleared():
    # 5 at 0 and 2 sets the register, and 9 at 4 clears it
    mags = [5, 3, 5, 4, 9, 2, 1]
    assert equal_register(mags[:4], 4) == 1
    assert equal_register(mags, 7) == 0


def test_equal_flag_matches_register():
    rng = np.random.default_rng(12)
    for trial in range(2000):
        count = 64 if trial % 2 else 512
        size = count + (8 if count == 64 else 1)
        mags = rng.integers(0, rng.integers(1, 6), size)
        assert model.peak(mags, count)[3] == equal_register(mags, count), mags.tolist()


def test_record_layout():
    best = model.best_record(model.DGD, 5, 63, 0xABCDE, 0x1234567)
    assert best == (1 << 63) | (5 << 58) | (63 << 49) | (0xABCDE << 29) | 0x1234567
    neighbours = model.neighbours_record(model.CD, 15, 0xFFFFFFF, 1)
    assert neighbours == (1 << 62) | (15 << 58) | (0xFFFFFFF << 28) | 1
    assert model.decode_record(best)["slope"] == 0xABCDE
    assert model.decode_record(best)["equal"] == 0

    flagged = model.best_record(model.CD, 0, 0, 0, 0, equal=1)
    assert flagged == 1 << 28
    assert model.decode_record(flagged) == {"sweep": 0, "part": 0, "run": 0, "index": 0,
                                            "slope": 0, "equal": 1, "mag": 0}


def test_known_slope_gives_cd_best():
    cfg = model.Config(lag_code=3, cd_start=(-256 * 512) & model.SLOPE_MASK, cd_step=512,
                       dgd_start=(-32 * 512) & model.SLOPE_MASK, dgd_step=512)
    slope = -256 * 512 + 100 * 512
    delay = -32 * 512 + 40 * 512

    # build a quadratic phase whose lag product has the chosen slope, and a delay on Y
    k = np.arange(1024)
    phase = -np.pi * slope * k ** 2 / (cfg.lag * 2 ** 20)
    x = 8000 * np.exp(1j * phase)
    y = 8000 * np.exp(1j * (phase - 2 * np.pi * delay * k / 2 ** 20))
    frame_x = np.stack([np.rint(x.real), np.rint(x.imag)], axis=1).astype(np.int64)
    frame_y = np.stack([np.rint(y.real), np.rint(y.imag)], axis=1).astype(np.int64)

    records = model.run(frame_x, frame_y, [0] * 64, cfg, 2)
    cd_best = model.decode_record(records[0])
    dgd_best = model.decode_record(records[2])
    assert cd_best["index"] == 100 and cd_best["run"] == 2
    assert cd_best["slope"] == slope & model.SLOPE_MASK
    assert dgd_best["index"] == 40


def test_flat_frame_sets_equal():
    frame = np.zeros((1024, 2), dtype=np.int64)
    cfg = model.Config(cd_start=0x12345, cd_step=256, dgd_step=256)
    records = model.run(frame, frame, [0] * 64, cfg, 0)
    for word in (records[0], records[2]):
        fields = model.decode_record(word)
        assert (fields["index"], fields["mag"], fields["equal"]) == (0, 0, 1)
    assert records[1] & ((1 << 62) - 1) == 0 and records[3] & ((1 << 62) - 1) == 0


def test_aliasing_cd_step_sets_equal():
    # s_cd_step = 2^12 gives hypotheses h and h+256 the same slope
    cfg = model.Config(lag_code=3, cd_start=0, cd_step=1 << 12, dgd_step=512)
    k = np.arange(1024)
    phase = -np.pi * (70 << 12) * k ** 2 / (cfg.lag * 2 ** 20)
    x = 8000 * np.exp(1j * phase)
    frame = np.stack([np.rint(x.real), np.rint(x.imag)], axis=1).astype(np.int64)
    result = model.run_detail(frame, frame, [0] * 64, cfg, 0)
    assert result.cd.index == 70 and result.cd.mags[70 + 256] == result.cd.mag
    assert model.decode_record(result.records[0])["equal"] == 1

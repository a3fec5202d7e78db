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
    assert model.peak([3, 9, 9, 1]) == (1, 3, 9)
    assert model.peak([9, 2, 9]) == (0, 0, 2)
    assert model.peak([1, 2, 9]) == (2, 2, 0)


def test_record_layout():
    best = model.best_record(model.DGD, 5, 63, 0xABCDE, 0x1234567)
    assert best == (1 << 63) | (5 << 58) | (63 << 49) | (0xABCDE << 29) | 0x1234567
    neighbours = model.neighbours_record(model.CD, 15, 0xFFFFFFF, 1)
    assert neighbours == (1 << 62) | (15 << 58) | (0xFFFFFFF << 28) | 1
    assert model.decode_record(best)["slope"] == 0xABCDE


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

import numpy as np
import pytest

import wewak_model as model


def sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def scalar_solve(grad, u, v, iterations, lanes):
    # point by point in the order in which the lanes issue them
    rows = grad.ix.shape[0]
    cols = 48 // lanes
    u = [[int(x) for x in row] for row in u]
    v = [[int(x) for x in row] for row in v]
    for _ in range(iterations):
        u_old = [row[:] for row in u]
        v_old = [row[:] for row in v]
        for p in range(rows * cols):
            for lane in range(lanes):
                r, c = p // cols, (p % cols) * lanes + lane
                own = (u_old[r][c], v_old[r][c])
                left = (u_old[r][c - 1], v_old[r][c - 1]) if c > 0 else own
                right = (u_old[r][c + 1], v_old[r][c + 1]) if c < 47 else own
                above = (u[r - 1][c], v[r - 1][c]) if r > 0 else own
                below = (u_old[r + 1][c], v_old[r + 1][c]) if r < rows - 1 else own
                u_avg = (left[0] + right[0] + above[0] + below[0]) >> 2
                v_avg = (left[1] + right[1] + above[1] + below[1]) >> 2
                ix, iy, it = int(grad.ix[r, c]), int(grad.iy[r, c]), int(grad.it[r, c])
                k, f = int(grad.k[r, c]), int(grad.f[r, c])
                p_sum = ix * u_avg + iy * v_avg + (it << 6)
                assert -(1 << 21) <= p_sum < (1 << 21)
                m = p_sum * (4096 // (16 + f))
                assert -(1 << 30) <= m < (1 << 30)
                t = sat(m >> (k + 8), 16)
                u[r][c] = sat(u_avg - ix * t, 12)
                v[r][c] = sat(v_avg - iy * t, 12)
    return np.array(u), np.array(v)


def test_reciprocal_table():
    assert list(model.RECIPROCAL) == [256, 240, 227, 215, 204, 195, 186, 178,
                                      170, 163, 157, 151, 146, 141, 136, 132]


def test_reciprocal_code():
    d = np.arange(1, 65536)
    k, f = model.reciprocal_code(d)
    for value in (1, 2, 3, 7, 15, 16, 17, 31, 1000, 32768, 65535):
        exponent = value.bit_length() - 1
        assert k[value - 1] == exponent
        assert f[value - 1] == ((value << (15 - exponent)) >> 11) & 0xF


def test_binning_block_sum():
    pixels = np.full((24, 384), 1023)
    assert np.all(model.bin_frame(pixels, 3) == 255)
    pixels = np.zeros((24, 384), dtype=np.int64)
    pixels[8:16, 40:48] = 4
    binned = model.bin_frame(pixels, 3)
    assert binned[1, 5] == 1 and binned.sum() == 1
    assert model.bin_frame(pixels, 4) is None


def test_gradient_edges():
    cur = np.zeros((3, 48), dtype=np.int64)
    prev = np.zeros((3, 48), dtype=np.int64)
    cur[:, 47] = 200
    cur[2, :] = 255
    grad = model.gradient_pass(cur, prev, 1)
    assert grad.ix[0, 46] == 100 and grad.ix[0, 47] == 0
    assert grad.iy[1, 0] == 127 and grad.iy[2, 0] == 0
    assert grad.it[2, 5] == 127
    assert grad.d[0, 0] == 1 and grad.k[0, 0] == 0 and grad.f[0, 0] == 0


@pytest.mark.parametrize("pattern,lanes,alpha2", [(0, 6, 64), (1, 6, 1), (1, 4, 3000), (0, 4, 32767)])
def test_solve_matches_scalar_order(pattern, lanes, alpha2):
    rows = 5
    a = model.bin_frame(model.pattern_pixels(0, 3, 2, pattern, rows * 8), rows)
    b = model.bin_frame(model.pattern_pixels(1, 3, 2, pattern, rows * 8), rows)
    grad = model.gradient_pass(b, a, alpha2)
    rng = np.random.default_rng(pattern + lanes)
    u0 = rng.integers(-2048, 2048, (rows, 48))
    v0 = rng.integers(-2048, 2048, (rows, 48))
    expected = scalar_solve(grad, u0, v0, 4, lanes)
    got = model.solve(grad, u0, v0, 4)
    assert np.array_equal(got[0], expected[0])
    assert np.array_equal(got[1], expected[1])


def test_field_byte_order():
    data = model.field_bytes(np.array([[-1, 0x123]]), np.array([[0x456, -2048]]))
    assert list(data) == [0xFF, 0xF4, 0x56, 0x12, 0x38, 0x00]


def test_restart_rules():
    chip = model.Chip()
    frame = [model.pattern_pixels(n, 1, 1, 0, 24) for n in range(8)]
    s3 = model.Settings(iterations=2, rows=3)
    assert chip.frame(frame[0], s3).kind == "first"
    assert chip.frame(frame[1], s3).kind == "solved"
    assert chip.frame(frame[2], model.Settings(iterations=2, rows=4)).kind == "incomplete"
    assert chip.frame(frame[3], s3).kind == "first"
    assert chip.frame(frame[4], s3, overrun=True).kind == "overrun"
    assert chip.frame(frame[5], s3).kind == "first"
    assert chip.frame(frame[6], model.Settings(rows=3, capture_en=0)).kind == "skipped"
    assert chip.frame(frame[7], s3).kind == "first"
    assert chip.overruns == 1 and chip.frames_done == 1
    assert model.Settings(iterations=0, rows=1, alpha2=0).clamped() == model.Settings(1, 3, 1)


def test_undefined_flow_is_refused():
    chip = model.Chip()
    frame = [model.pattern_pixels(n, 1, 1, 0, 24) for n in range(3)]
    s3 = model.Settings(iterations=2, rows=3)
    chip.frame(frame[0], s3)
    chip.flow_known[:] = False
    with pytest.raises(RuntimeError):
        chip.frame(frame[1], s3)

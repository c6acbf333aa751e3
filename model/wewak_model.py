#!/usr/bin/env python3
"""Bit-exact reference model of the Wewak-OFP chip; arrays are indexed [row, column]."""

import argparse
import sys
from dataclasses import dataclass, replace

import numpy as np

WIDTH = 384
HEIGHT = 288
GRID_COLS = 48
MAX_ROWS = 36
BLOCK = 8

RECIPROCAL = np.array([4096 // (16 + f) for f in range(16)], dtype=np.int64)


@dataclass(frozen=True)
class Settings:
    iterations: int = 256
    rows: int = 36
    alpha2: int = 64
    capture_en: int = 1
    solve_en: int = 1
    output_en: int = 1

    def clamped(self):
        return replace(
            self,
            iterations=min(max(self.iterations, 1), 256),
            rows=min(max(self.rows, 3), 36),
            alpha2=min(max(self.alpha2, 1), 32767),
        )


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


# sensor patterns

def triangle(t, period):
    return np.abs(np.mod(t, period) - period // 2)


def pattern_pixels(n, sx, sy, pattern=0, lines=HEIGHT, width=WIDTH):
    """Pixels of frame n of a moving test pattern, as [lines, width]."""
    y, x = np.mgrid[0:lines, 0:width].astype(np.int64)
    big_x = x - sx * n
    big_y = y - sy * n
    if pattern == 0:
        value = (triangle(big_x, 96) * 6 + triangle(big_y, 72) * 7
                 + triangle(big_x + 2 * big_y, 120) * 3)
    elif pattern == 1:
        # sharp blocks, so that every saturation of the datapath is reached
        checker = (np.floor_divide(big_x, 40) + np.floor_divide(big_y, 32)) & 1
        value = np.where(checker == 1, 1023, np.mod(big_x, 7) * 9)
    elif pattern == 2:
        # a flash on odd frames over a faint texture, for large It with small Ix and Iy
        value = (n % 2) * 800 + triangle(big_x, 96) * 2 + triangle(big_y, 72)
    else:
        raise ValueError(f"unknown pattern {pattern}")
    return value


# binning

def bin_frame(pixels, rows):
    """Binned pixels [rows, 48] of a frame, or None when it has too few lines.

    Pixels beyond 383 are ignored, and columns that short lines do not reach get nothing.
    """
    pixels = np.asarray(pixels, dtype=np.int64)
    if pixels.shape[0] < rows * BLOCK:
        return None
    lines = np.zeros((rows * BLOCK, WIDTH), dtype=np.int64)
    width = min(pixels.shape[1], WIDTH)
    lines[:, :width] = pixels[: rows * BLOCK, :width]
    block = lines.reshape(rows, BLOCK, GRID_COLS, BLOCK)
    sums = block.sum(axis=(1, 3))
    return (sums >> 8) & 0xFF


# gradient pass

@dataclass
class Gradient:
    ix: np.ndarray
    iy: np.ndarray
    it: np.ndarray
    k: np.ndarray
    f: np.ndarray
    d: np.ndarray


def reciprocal_code(d):
    """Exponent k and fraction f of a denominator array (1 to 65535)."""
    d = np.asarray(d, dtype=np.int64)
    if np.any(d < 1) or np.any(d > 65535):
        raise ValueError("denominator out of range")
    k = np.zeros_like(d)
    for bit in range(1, 16):
        k += (d >> bit) > 0
    f = ((d << (15 - k)) >> 11) & 0xF
    return k, f


def gradient_pass(cur, prev, alpha2):
    cur = np.asarray(cur, dtype=np.int64)
    prev = np.asarray(prev, dtype=np.int64)
    s = cur + prev
    s_right = np.concatenate([s[:, 1:], s[:, -1:]], axis=1)
    s_below = np.concatenate([s[1:, :], s[-1:, :]], axis=0)
    ix = saturate((s_right - s) >> 1, 8)
    iy = saturate((s_below - s) >> 1, 8)
    it = saturate(cur - prev, 8)
    d = alpha2 + ix * ix + iy * iy
    k, f = reciprocal_code(d)
    return Gradient(ix, iy, it, k, f, d)


def record_words(grad):
    """32-bit gradient records as stored in a half of a gradient SRAM word."""
    return (((grad.ix & 0xFF) << 24) | ((grad.iy & 0xFF) << 16)
            | ((grad.it & 0xFF) << 8) | (grad.k << 4) | grad.f)


# solve

def solve(grad, u, v, iterations):
    """Horn-Schunck iterations in the order of the lanes; returns new (u, v)."""
    ix, iy, it = grad.ix, grad.iy, grad.it
    q = RECIPROCAL[grad.f]
    shift = grad.k + 8
    it64 = it << 6
    rows = ix.shape[0]
    u = np.array(u, dtype=np.int64)
    v = np.array(v, dtype=np.int64)
    for _ in range(iterations):
        u_old = u.copy()
        v_old = v.copy()
        for r in range(rows):
            own_u = u_old[r]
            own_v = v_old[r]
            left_u = np.concatenate([own_u[:1], own_u[:-1]])
            left_v = np.concatenate([own_v[:1], own_v[:-1]])
            right_u = np.concatenate([own_u[1:], own_u[-1:]])
            right_v = np.concatenate([own_v[1:], own_v[-1:]])
            above_u = u[r - 1] if r > 0 else own_u
            above_v = v[r - 1] if r > 0 else own_v
            below_u = u_old[r + 1] if r < rows - 1 else own_u
            below_v = v_old[r + 1] if r < rows - 1 else own_v
            u_avg = (left_u + right_u + above_u + below_u) >> 2
            v_avg = (left_v + right_v + above_v + below_v) >> 2
            p = ix[r] * u_avg + iy[r] * v_avg + it64[r]
            m = p * q[r]
            t = saturate(m >> shift[r], 16)
            u[r] = saturate(u_avg - ix[r] * t, 12)
            v[r] = saturate(v_avg - iy[r] * t, 12)
    return u, v


# framer

def field_bytes(u, v):
    """Byte stream of one field in raster order, three bytes a point."""
    u12 = np.asarray(u, dtype=np.int64).ravel() & 0xFFF
    v12 = np.asarray(v, dtype=np.int64).ravel() & 0xFFF
    out = np.empty(u12.size * 3, dtype=np.uint8)
    out[0::3] = u12 >> 4
    out[1::3] = ((u12 & 0xF) << 4) | (v12 >> 8)
    out[2::3] = v12 & 0xFF
    return out


def flow_words(u, v, prev):
    return ((np.asarray(u) & 0xFFF) << 20) | ((np.asarray(v) & 0xFFF) << 8) | (np.asarray(prev) & 0xFF)


# sequencer

@dataclass
class FrameResult:
    kind: str
    settings: Settings
    field: np.ndarray = None
    solve_cycles: int = 0
    gradient: Gradient = None


class Chip:
    """State kept in the SRAMs and the sequencer across frames.

    Values that the SRAMs hold undefined (after power-up, or after a solve
    that a reset cut short) are tracked, and a solve or framer that would use
    one raises an error, because the outcome would then not be defined.
    """

    def __init__(self, lanes=6):
        if GRID_COLS % lanes:
            raise ValueError("lanes must divide 48")
        self.lanes = lanes
        self.u = np.zeros((MAX_ROWS, GRID_COLS), dtype=np.int64)
        self.v = np.zeros((MAX_ROWS, GRID_COLS), dtype=np.int64)
        self.prev = np.zeros((MAX_ROWS, GRID_COLS), dtype=np.int64)
        self.flow_known = np.zeros((MAX_ROWS, GRID_COLS), dtype=bool)
        self.prev_known = np.zeros((MAX_ROWS, GRID_COLS), dtype=bool)
        self.frames_done = 0
        self.overruns = 0
        self.solve_cycles = 0
        self.reset()

    def reset(self, core=True):
        """A core reset (rst_n, core_reset, lock loss) or, with core=False, a capture reset."""
        self.next_first = True
        if core:
            self.last_rows = None
            self.frames_done = 0
            self.overruns = 0
            self.solve_cycles = 0

    def cut(self, rows):
        """A core reset during the solve or framer of the last frame."""
        self.flow_known[:rows] = False
        self.reset(core=True)

    def frame(self, pixels, settings, overrun=False, lost=False):
        """Run one frame through capture and the sequencer.

        overrun: the frame end arrived while a solve or framer was running.
        lost: a reset or a held FIFO took the frame before its end.
        """
        settings = settings.clamped()
        rows = settings.rows
        if not settings.capture_en:
            self.next_first = True
            return FrameResult("skipped", settings)
        if lost:
            self.next_first = True
            return FrameResult("lost", settings)
        if overrun:
            self.overruns = (self.overruns + 1) & 0xFF
            self.next_first = True
            return FrameResult("overrun", settings)
        cur = bin_frame(pixels, rows)
        if cur is None:
            self.next_first = True
            return FrameResult("incomplete", settings)

        first = self.next_first or rows != self.last_rows
        self.next_first = False
        self.last_rows = rows
        prev = self.prev[:rows]
        grad = gradient_pass(cur, prev, settings.alpha2)
        prev_known = self.prev_known[:rows].all()
        self.prev[:rows] = cur
        self.prev_known[:rows] = True
        if first:
            self.u[:rows] = 0
            self.v[:rows] = 0
            self.flow_known[:rows] = True
            return FrameResult("first", settings, gradient=grad)
        if not prev_known:
            raise RuntimeError("gradient pass reads previous pixels that were never written")
        if not settings.solve_en:
            self.frames_done = (self.frames_done + 1) & 0xFF
            return FrameResult("gradient", settings, gradient=grad)
        if not self.flow_known[:rows].all():
            raise RuntimeError("solve starts from flow values that are not defined")
        u, v = solve(grad, self.u[:rows], self.v[:rows], settings.iterations)
        self.u[:rows] = u
        self.v[:rows] = v
        self.solve_cycles = settings.iterations * rows * (GRID_COLS // self.lanes)
        self.frames_done = (self.frames_done + 1) & 0xFF
        field = field_bytes(u, v) if settings.output_en else None
        return FrameResult("solved", settings, field, self.solve_cycles, grad)


# command line

def parse_pair(text):
    a, b = text.split(",")
    return int(a), int(b)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected output of the Wewak-OFP chip for a frame sequence.")
    parser.add_argument("--frames", type=int, default=3, help="frames of the moving pattern")
    parser.add_argument("--pattern", type=int, default=0, help="0 smooth triangles, 1 sharp blocks, 2 flash on odd frames")
    parser.add_argument("--shift", type=parse_pair, default=(2, 1), help="motion sx,sy in pixels a frame")
    parser.add_argument("--lines", type=int, default=HEIGHT, help="lines a frame")
    parser.add_argument("--width", type=int, default=WIDTH, help="pixels a line")
    parser.add_argument("--pixels", help="frames from a .npy array [frames, lines, 384] instead of the pattern")
    parser.add_argument("--rows", type=int, default=36)
    parser.add_argument("--iterations", type=int, default=256)
    parser.add_argument("--alpha2", type=int, default=64)
    parser.add_argument("--solve-en", type=int, default=1)
    parser.add_argument("--output-en", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--hex", help="write the expected bytes, one a line, to this file")
    parser.add_argument("--dump", action="store_true", help="print binned pixels, records and flow words")
    args = parser.parse_args(argv)

    settings = Settings(args.iterations, args.rows, args.alpha2, 1, args.solve_en, args.output_en)
    if args.pixels:
        frames = list(np.load(args.pixels))
    else:
        frames = [pattern_pixels(n, *args.shift, args.pattern, args.lines, args.width) for n in range(args.frames)]

    chip = Chip(args.lanes)
    stream = []
    for number, pixels in enumerate(frames):
        result = chip.frame(pixels, settings)
        line = f"frame {number}: {result.kind}"
        if result.field is not None:
            stream.append(result.field)
            line += f", {result.field.size} bytes, solve_cycles {result.solve_cycles}"
        print(line)
        if args.dump:
            rows = result.settings.rows
            binned = bin_frame(pixels, rows)
            if binned is not None:
                print("binned:")
                print(binned)
            if result.gradient is not None:
                print("gradient records [row, column]:")
                for row in record_words(result.gradient):
                    print(" ".join(f"{w:08x}" for w in row))
            print("flow words [row, column]:")
            for r in range(rows):
                print(" ".join(f"{w:08x}" for w in flow_words(chip.u[r], chip.v[r], chip.prev[r])))
    data = np.concatenate(stream) if stream else np.zeros(0, dtype=np.uint8)
    if args.hex:
        with open(args.hex, "w") as handle:
            handle.writelines(f"{b:02x}\n" for b in data)
    elif data.size:
        for start in range(0, data.size, 24):
            print(" ".join(f"{b:02x}" for b in data[start:start + 24]))
    print(f"frames_done {chip.frames_done} overruns {chip.overruns} solve_cycles {chip.solve_cycles}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write the testbench's frame tables and expected flow bytes into tests/cases/."""

import argparse
import pathlib
import sys
import tempfile

import numpy as np

import wewak_model as model

PIX_NS = 26.04
REF_NS = 52.08

# actions of the testbench around a frame; tb/wewak_tb.sv uses the same codes
NONE = 0
DOUBLE_COMMIT = 1
CORE_RESET_GAP = 2
CAPTURE_RESET_GAP = 3
CORE_RESET_MID = 4
CAPTURE_RESET_MID = 5
LOCK_LOSS_MID = 6
RST_MID = 7
RST_GAP_FIRST_CYCLE = 8
CORE_RESET_FIRST_CYCLE = 9
CAPTURE_RESET_FIRST_CYCLE = 10
LOCK_LOSS_FIRST_CYCLE = 11
CUT_IN_SOLVE = 12
CUT_IN_FRAMER = 13
RST_IN_FRAMER = 14
LOCK_CUT_IN_SOLVE = 15
PLL_DIV_GAP = 16
CAPTURE_RESET_SPAN = 17
TRAILING = 18

CORE_RESET_BEFORE = {CORE_RESET_GAP, PLL_DIV_GAP}
LOST_WITH_CORE_RESET = {CORE_RESET_MID, LOCK_LOSS_MID, RST_MID, RST_GAP_FIRST_CYCLE}
LOST_WITH_CAPTURE_RESET = {CAPTURE_RESET_MID, CAPTURE_RESET_SPAN, CAPTURE_RESET_FIRST_CYCLE}
# a frame that starts as the FIFO hold ends may or may not be taken
MAYBE = {CORE_RESET_FIRST_CYCLE, LOCK_LOSS_FIRST_CYCLE}
CUT = {CUT_IN_SOLVE, CUT_IN_FRAMER, RST_IN_FRAMER, LOCK_CUT_IN_SOLVE}
RING_RESET = {RST_MID, RST_GAP_FIRST_CYCLE, RST_IN_FRAMER}

EXPECT_NONE = 0
EXPECT_FIELD = 1
EXPECT_CUT = 2

DEFAULTS = dict(iterations=256, rows=36, alpha2=64, capture_en=1, solve_en=1, output_en=1)
WORDS = 20


# Most runs use lines of 96 pixels, so a frame of 24 lines takes 65 us; the
# columns from 12 on then get nothing and bin to 0.
def frame(n, lines=24, width=96, pattern=0, sx=2, sy=1, hblank=8, gap=200, commit_line=None,
          action=NONE, arg=0, **settings):
    return dict(n=n, lines=lines, width=width, pattern=pattern, sx=sx, sy=sy, hblank=hblank, gap=gap,
                commit_line=commit_line, action=action, arg=arg, settings=settings)


def fill(frames, base):
    """Give every frame the settings of the one before, changed by its own keys."""
    current = dict(base)
    for item in frames:
        current = dict(current)
        current.update(item["settings"])
        item["settings"] = current
    return frames


# scenarios

def workload():
    # two frames at 300 frames/s, and a third that is still being captured while
    # the second is solved and sent
    full = dict(lines=288, width=384, hblank=56)
    frames = [
        frame(0, gap=100, **full),
        frame(1, gap=1280, **full),
        frame(2, gap=1280, action=TRAILING, **full),
    ]
    return fill(frames, DEFAULTS)


def sizes():
    wide = dict(width=200, hblank=4)
    frames = [
        frame(0, pattern=1, sx=5, sy=3, iterations=1, rows=3, **wide),
        frame(1, pattern=1, sx=5, sy=3, width=400, hblank=4),
        frame(2, pattern=1, sx=5, sy=3, iterations=256, alpha2=1, **wide),
        frame(0, pattern=2, sx=5, sy=3, iterations=0, rows=1, alpha2=0, **wide),
        frame(1, pattern=2, sx=5, sy=3, iterations=4, alpha2=1, **wide),
        frame(4, pattern=1, sx=-7, sy=4, iterations=400, alpha2=32767, **wide),
    ]
    return fill(frames, DEFAULTS)


def settings_changes():
    frames = [
        frame(0, lines=32, rows=4, iterations=128),
        frame(1, lines=32),
        frame(2, lines=32, action=DOUBLE_COMMIT, iterations=100, alpha2=500),
        frame(3, lines=32, commit_line=1, iterations=37, alpha2=3, output_en=0),
        frame(4, lines=32, commit_line=1, iterations=128, alpha2=64, output_en=1, solve_en=0),
        frame(5, lines=32, iterations=5, solve_en=1),
        frame(6, lines=32, action=CORE_RESET_MID),
        frame(7, lines=32, iterations=20, alpha2=100),
        frame(8, lines=32),
    ]
    return fill(frames, DEFAULTS)


def restart():
    # frame 13 starts while the last binned row of frame 12 is still being read out, and the
    # columns not yet read must keep their sums through its clear. frame 14 ends inside a binned
    # row, whose partial sums frame 15 must not see. the flash at alpha2 = 1 brings points with
    # D = 1 and a nonzero It into the solve.
    full = dict(width=384, hblank=1)
    frames = [
        frame(0, rows=3, iterations=8),
        frame(1),
        frame(2, capture_en=0),
        frame(3, capture_en=1),
        frame(4),
        frame(5, lines=16),
        frame(6),
        frame(7),
        frame(8, lines=32, rows=4),
        frame(9, lines=32),
        frame(10, pattern=2, rows=3, alpha2=1, **full),
        frame(11, pattern=2, **full),
        frame(12, pattern=2, **full),
        frame(13, pattern=2, gap=0, **full),
        frame(14, lines=20, alpha2=64, **full),
        frame(15, **full),
        frame(16, **full),
    ]
    return fill(frames, DEFAULTS)


def overrun():
    frames = [
        frame(0, lines=48, rows=6, iterations=256),
        frame(1, lines=48),
        frame(2, gap=100, rows=3, iterations=8),
        frame(3, gap=4000),
        frame(4),
    ]
    return fill(frames, DEFAULTS)


def ring():
    frames = [
        frame(0, rows=3, iterations=1, gap=2000),
        frame(1),
        frame(2, iterations=2),
    ]
    return fill(frames, DEFAULTS)


def reset_rst():
    frames = [
        frame(0, rows=3, iterations=64),
        frame(1, action=RST_IN_FRAMER),
        frame(2, gap=2000, **DEFAULTS),
        frame(3, rows=3, iterations=64),
        frame(4),
        frame(5, action=RST_MID),
        frame(6, **DEFAULTS),
        frame(7, rows=3, iterations=64),
        frame(8),
        frame(9, action=RST_GAP_FIRST_CYCLE, gap=2000, **DEFAULTS),
        frame(10, rows=3, iterations=64),
        frame(11),
    ]
    return fill(frames, DEFAULTS)


def reset_core():
    frames = [
        frame(0, rows=3, iterations=256),
        frame(1, action=CUT_IN_SOLVE),
        frame(2, gap=2000, iterations=64),
        frame(3),
        frame(4, action=CUT_IN_FRAMER, gap=2000),
        frame(5, gap=2000),
        frame(6, action=CORE_RESET_MID),
        frame(7, iterations=32, alpha2=200),
        frame(8),
        frame(9, action=CORE_RESET_FIRST_CYCLE, gap=4000),
        frame(9, output_en=0),
        frame(11, output_en=1),
    ]
    return fill(frames, DEFAULTS)


def reset_lock():
    frames = [
        frame(0, rows=3, iterations=256),
        frame(1, action=LOCK_CUT_IN_SOLVE),
        frame(2, gap=2000, iterations=64),
        frame(3),
        frame(4, action=LOCK_LOSS_MID, gap=1000),
        frame(5),
        frame(6),
        frame(7, action=PLL_DIV_GAP, arg=4, gap=2000),
        frame(8),
        frame(9, action=LOCK_LOSS_FIRST_CYCLE, gap=4000),
        frame(9, output_en=0),
        frame(11, output_en=1),
    ]
    return fill(frames, DEFAULTS)


def reset_capture():
    frames = [
        frame(0, rows=3, iterations=256),
        frame(1),
        frame(2, action=CAPTURE_RESET_GAP, gap=4000, iterations=64),
        frame(3),
        frame(4, action=CAPTURE_RESET_MID),
        frame(5),
        frame(6),
        frame(7, action=CAPTURE_RESET_FIRST_CYCLE, gap=4000),
        frame(8),
        frame(9),
        frame(10, action=CAPTURE_RESET_SPAN, gap=2000),
        frame(11, gap=2000),
        frame(12),
    ]
    return fill(frames, DEFAULTS)


def pll():
    frames = [
        frame(0, rows=3, iterations=16),
        frame(1),
    ]
    return fill(frames, DEFAULTS)


SCENARIOS = {
    "workload": workload,
    "sizes": sizes,
    "settings": settings_changes,
    "restart": restart,
    "overrun": overrun,
    "ring": ring,
    "reset_rst": reset_rst,
    "reset_core": reset_core,
    "reset_lock": reset_lock,
    "reset_capture": reset_capture,
    "pll": pll,
}


# expected results

def to_settings(values):
    return model.Settings(values["iterations"], values["rows"], values["alpha2"],
                          values["capture_en"], values["solve_en"], values["output_en"]).clamped()


def simulate(frames, maybe_lost):
    """Run the frames through the model; frame end times decide the overruns."""
    chip = model.Chip()
    results = []
    time_ns = 0.0
    busy_until = 0.0
    divider = 6
    for index, item in enumerate(frames):
        action = item["action"]
        settings = to_settings(item["settings"])
        if action == PLL_DIV_GAP:
            divider = item["arg"]
        core_ns = REF_NS / divider
        time_ns += (item["gap"] + item["lines"] * (item["width"] + item["hblank"])) * PIX_NS
        if action == TRAILING:
            results.append((model.FrameResult("trailing", settings), EXPECT_NONE))
            continue
        pixels = model.pattern_pixels(item["n"], item["sx"], item["sy"], item["pattern"], item["lines"],
                                      item["width"])
        lost = False
        if action in CORE_RESET_BEFORE:
            chip.reset(core=True)
        elif action == CAPTURE_RESET_GAP:
            chip.reset(core=False)
        elif action in LOST_WITH_CORE_RESET:
            chip.reset(core=True)
            lost = True
        elif action in LOST_WITH_CAPTURE_RESET:
            chip.reset(core=False)
            lost = True
        elif action in MAYBE:
            chip.reset(core=True)
            lost = maybe_lost
        if action in CORE_RESET_BEFORE | LOST_WITH_CORE_RESET | MAYBE:
            busy_until = 0.0
        overrun = False
        if settings.capture_en and not lost:
            # the order is free within 200 core cycles of the end of a step
            if abs(time_ns - busy_until) < 20000.0:
                raise ValueError(f"frame {index} ends within 20 us of the end of the work before it")
            overrun = time_ns < busy_until
        result = chip.frame(pixels, settings, overrun=overrun, lost=lost)
        if result.kind == "solved":
            busy_until = time_ns + 2000.0 + settings.iterations * settings.rows * 8 * core_ns
            if settings.output_en:
                busy_until += settings.rows * 144 * 4 * core_ns
        expect = EXPECT_NONE
        if result.field is not None:
            expect = EXPECT_CUT if action in CUT else EXPECT_FIELD
        if action in CUT:
            chip.cut(settings.rows)
            busy_until = 0.0
        results.append((result, expect))
    return results, chip


def build(name):
    frames = SCENARIOS[name]()

    for index, item in enumerate(frames):
        # the copy asked for at a frame end arrives within 4 ring and 4 pixel clock periods
        if index > 0 and item["gap"] < 40 and item["settings"] != frames[index - 1]["settings"]:
            raise ValueError(f"{name}: frame {index} starts before the settings copy and must repeat the settings")
        if item["action"] in RING_RESET and index + 1 < len(frames):
            after = frames[index + 1] if item["action"] != RST_GAP_FIRST_CYCLE else item
            if after["settings"] != DEFAULTS:
                raise ValueError(f"{name}: frame after the chip reset at {index} must use the reset settings")
        if item["action"] in MAYBE:
            follower = frames[index + 1]
            if follower["n"] != item["n"] or follower["settings"]["output_en"]:
                raise ValueError(f"{name}: frame {index + 1} must repeat frame {index} with output_en 0")

    branches = [False, True] if any(item["action"] in MAYBE for item in frames) else [False]
    outcomes = [simulate(frames, lost) for lost in branches]
    results, chip = outcomes[0]
    for other, _ in outcomes[1:]:
        for index, ((a, ea), (b, eb)) in enumerate(zip(results, other)):
            same = ea == eb and ((a.field is None and b.field is None)
                                 or (a.field is not None and b.field is not None and np.array_equal(a.field, b.field)))
            if not same:
                raise ValueError(f"{name}: frame {index} depends on the outcome of a first-cycle frame")
    done = [c.frames_done for _, c in outcomes]
    overruns = {c.overruns for _, c in outcomes}
    if len(overruns) != 1:
        raise ValueError(f"{name}: overrun count depends on a first-cycle frame")

    table = []
    stream = []
    offset = 0
    for item, (result, expect) in zip(frames, results):
        values = item["settings"]
        enables = values["capture_en"] | values["solve_en"] << 1 | values["output_en"] << 2
        commit_line = item["commit_line"] if item["commit_line"] is not None else -1
        table.append([item["n"], item["pattern"], item["sx"], item["sy"], item["lines"], item["hblank"],
                      item["gap"], commit_line, values["iterations"], values["rows"], values["alpha2"],
                      enables, item["action"], item["arg"], expect, offset, item["width"]]
                     + [0] * (WORDS - 17))
        if expect != EXPECT_NONE:
            stream.append(result.field)
            offset += result.field.size
    header = [len(frames), min(done), max(done), chip.overruns, chip.solve_cycles, offset] + [0] * (WORDS - 6)
    kinds = [result.kind + ("/cut" if expect == EXPECT_CUT else "") for result, expect in results]
    data = np.concatenate(stream) if stream else np.zeros(0, dtype=np.uint8)
    return header, table, data, kinds


def write_case(directory, name):
    header, table, data, kinds = build(name)
    tag = f"// generated by model/make_cases.py from the reference model; do not edit\n"
    with open(directory / f"{name}.frames.hex", "w") as handle:
        handle.write(tag)
        handle.write(f"// frames {' '.join(kinds)}\n")
        for row in [header] + table:
            handle.write(" ".join(f"{value & 0xFFFFFFFF:08x}" for value in row) + "\n")
    with open(directory / f"{name}.bytes.hex", "w") as handle:
        handle.write(tag)
        for start in range(0, max(data.size, 1), 32):
            chunk = data[start:start + 32]
            handle.write(" ".join(f"{b:02x}" for b in chunk) + ("\n" if chunk.size else "00\n"))
    return kinds, data.size


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    args = parser.parse_args(argv)
    directory = pathlib.Path(args.out)
    if args.check:
        stale = []
        with tempfile.TemporaryDirectory() as scratch:
            for name in args.names:
                write_case(pathlib.Path(scratch), name)
                for suffix in (".frames.hex", ".bytes.hex"):
                    fresh = pathlib.Path(scratch) / f"{name}{suffix}"
                    kept = directory / f"{name}{suffix}"
                    if not kept.exists() or kept.read_bytes() != fresh.read_bytes():
                        stale.append(str(kept))
        for path in stale:
            print(f"stale or missing: {path}")
        print(f"{len(args.names) * 2 - len(stale)} passed, {len(stale)} failed")
        return 1 if stale else 0
    directory.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        kinds, size = write_case(directory, name)
        print(f"{name}: {size} bytes; {' '.join(kinds)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

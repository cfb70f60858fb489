#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate_review.py : held and ordinary frames from the revision B model
# -----------------------------------------------------------------------------
"""Writes the case ``alternate`` for the revision B review bench.

Usage::

    python3 tests/review_revb/generate_review.py --out DIR

The files are those of the bench cases, in the same format, plus plan.hex
with one word a frame: bit 0 held, bit 1 a CLEAR before the frame, bit 2 the
sensor of that CLEAR, bit 3 input gaps and output stalls. Every frame, held or
not, is run on the revision B model, so output.hex and tables.hex hold the
model's results for the sequence as the bench runs it.
"""

import argparse
import importlib.util
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import nuc_model as nm  # noqa: E402

spec = importlib.util.spec_from_file_location("generate", os.path.join(ROOT, "tests", "cases", "generate.py"))
cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(cases)

WIDTH  = 64
HEIGHT = 48

HELD     = 1 << 0
CLEAR    = 1 << 1
CLEAR_S1 = 1 << 2
STRESSED = 1 << 3

# Frame plan: sensor, flags, register writes before the frame, extreme input
PLAN = [
    (0, 0,                  [],                                                   False),
    (1, HELD,               [],                                                   False),
    (0, HELD | STRESSED,    [],                                                   False),
    (1, 0,                  [],                                                   False),
    (0, HELD,               [(nm.EDGE, 0xFFFF), (nm.SHIFTS, cases.shifts(k_res=0))], True),
    (0, 0,                  [(nm.EDGE, 64), (nm.SHIFTS, cases.shifts())],         False),
    (0, HELD | CLEAR,       [],                                                   False),
    (1, HELD | STRESSED,    [],                                                   False),
    (0, 0,                  [],                                                   False),
    (1, 0,                  [],                                                   False),
    (0, HELD,               [(nm.ITER, (3 << 16) | 5)],                           False),
    (1, 0,                  [(nm.ITER, (256 << 16) | 256)],                       False),
    (0, HELD | CLEAR | CLEAR_S1, [],                                              False),
    (1, 0,                  [],                                                   False),
]


def extreme_input(rng):
    """Flat raw levels with residuals at both limits, so the update would apply."""
    raw = np.full((HEIGHT, WIDTH), 7000, dtype=np.int64)
    raw[:, 0:4] = 0
    raw[:, 60:64] = 16383
    residual = rng.integers(-32768, 32768, (HEIGHT, WIDTH))
    pick = rng.random((HEIGHT, WIDTH))
    residual[pick < 0.3] = -32768
    residual[pick > 0.7] = 32767
    return raw, residual


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the review case from the revision B model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    rng = np.random.default_rng(909)
    sensors = {
        0: cases.Sensor(rng, WIDTH, HEIGHT, 6500.0, cases.random_stripes(rng, 3, WIDTH, 5.0),
                        cases.random_stripes(rng, 2, HEIGHT, 5.0)),
        1: cases.Sensor(rng, WIDTH, HEIGHT, 8800.0, cases.random_stripes(rng, 4, WIDTH, 5.0),
                        cases.random_stripes(rng, 3, HEIGHT, 5.0)),
    }
    sensors[1].residual = np.rint(16.0 * sensors[1].pattern).astype(np.int64)

    block = nm.Block(revision="B", count_events=False)
    for offset, value in ((nm.WIDTH, WIDTH), (nm.HEIGHT, HEIGHT)):
        assert block.write_reg(offset, value)

    inputs, outputs, tables, plan, frame_regs = [], [], [], [], []
    held_unchanged = 0
    for index, (number, flags, writes, extreme) in enumerate(PLAN):
        if flags & CLEAR:
            clear_sensor = 1 if flags & CLEAR_S1 else 0
            assert block.write_reg(nm.CMD, nm.CMD_CLEAR | (clear_sensor << 4))
        for offset, value in writes:
            assert block.write_reg(offset, value)
            frame_regs += [index, offset, value]

        sensor = sensors[number]
        if extreme:
            raw, residual = extreme_input(rng)
        else:
            _, raw = sensor.raw(index, rng)
            residual = sensor.residual
        beats = nm.pack_input(raw, residual)
        held = bool(flags & HELD)
        output = block.run_frame(number, beats, hold=held)
        if held:
            held_unchanged += int(np.array_equal(block.last.res_new, residual))
        elif not extreme:
            sensor.residual = block.last.res_new

        inputs.append(beats)
        outputs.append(output)
        col_entries = block.col_entries(number)[:WIDTH].copy()
        row_entries = block.row_entries(number)[:HEIGHT].copy()
        tables.append(np.concatenate([col_entries, row_entries, np.array(block.means)]))
        plan.append(flags)

    held_count = sum(1 for _, flags, _, _ in PLAN if flags & HELD)
    if held_unchanged != held_count:
        print("generate_review: FAIL, a held frame changed its residuals in the model")
        return 1

    folder = args.out
    os.makedirs(folder, exist_ok=True)
    sequence = [number for number, _, _, _ in PLAN]
    cases.write_hex(os.path.join(folder, "meta.hex"), [WIDTH, HEIGHT, len(sequence)] + sequence, 8)
    cases.write_hex(os.path.join(folder, "regs.hex"), [nm.WIDTH, WIDTH, nm.HEIGHT, HEIGHT, 0xFFFFFFFF], 8)
    cases.write_hex(os.path.join(folder, "frame_regs.hex"), frame_regs + [0xFFFFFFFF], 8)
    cases.write_hex(os.path.join(folder, "input.hex"), np.concatenate(inputs), 16)
    cases.write_hex(os.path.join(folder, "output.hex"), np.concatenate(outputs), 16)
    cases.write_hex(os.path.join(folder, "tables.hex"), np.concatenate(tables), 4)
    cases.write_hex(os.path.join(folder, "plan.hex"), plan, 8)
    print("generate_review: alternate, %dx%d, %d frames (%d held), written to %s"
          % (WIDTH, HEIGHT, len(PLAN), held_count, folder))
    return 0


if __name__ == "__main__":
    sys.exit(main())

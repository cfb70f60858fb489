#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# nuc_model.py : bit-exact frame model of Pertuis-NUC
# -----------------------------------------------------------------------------
"""Bit-exact model of the Pertuis-NUC block, one whole frame at a time.

Usage::

    python3 model/nuc_model.py cycles [--width W --height H --iter N --lanes L]
    python3 model/nuc_model.py drift [--frames N] [--variant magnitude|halfup]
    python3 model/nuc_model.py tablemean [--frames N] [--variant sensor|shared]
    python3 model/nuc_model.py selftest
    python3 model/nuc_model.py holdtest

From Python, with model/ on the path::

    block = nuc_model.Block()
    block.write_reg(nuc_model.WIDTH, 64)
    block.write_reg(nuc_model.HEIGHT, 48)
    output_beats = block.run_frame(0, input_beats)
    block.last.col.tau, block.last.row.u, block.last.c

Revision B takes ``Block(revision="B")``, and ``run_frame(sensor, beats,
hold=True)`` runs a held frame.

Beats are 64-bit words as on the streams. ``drift`` and ``tablemean`` run the
rule of the specification and then the rejected one (half-up rounding of the
signed error, one stored mean per table). They exit with 0 only when the first
passes and the second fails, or with ``--variant`` when that one run passes.
``selftest`` compares the model with the per-element loops of ``nuc_scalar.py``,
and ``holdtest`` does the same with held frames between ordinary ones.
"""

import argparse
import sys
import time
from collections import Counter

import numpy as np

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------
ID          = 0x000
CMD         = 0x004
STATUS      = 0x008
ERROR       = 0x00C
IRQ_STATUS  = 0x010
IRQ_ENABLE  = 0x014
WIDTH       = 0x020
HEIGHT      = 0x024
CLIP        = 0x030
EDGE        = 0x034
HIST        = 0x038
LAMBDA      = 0x03C
SHIFTS      = 0x040
ITER        = 0x044
TABLE_INDEX = 0x050
TABLE_DATA  = 0x054
MEAN_COL0   = 0x060
MEAN_COL1   = 0x064
MEAN_ROW0   = 0x068
MEAN_ROW1   = 0x06C

ID_VALUE    = 0x4E554301
ID_VALUES   = {"A": ID_VALUE, "B": 0x4E554302}

CMD_START   = 1 << 0
CMD_CLEAR   = 1 << 1
CMD_HOLD    = 1 << 2
STATUS_HOLD = 1 << 8

RESET_VALUES = {
    IRQ_ENABLE:  0,
    WIDTH:       1024,
    HEIGHT:      768,
    CLIP:        400,
    EDGE:        64,
    HIST:        (2 << 12) | (2 << 8) | 230,
    LAMBDA:      64,
    SHIFTS:      (3 << 16) | (4 << 12) | (3 << 8) | (2 << 4) | 2,
    ITER:        (256 << 16) | 256,
    TABLE_INDEX: 0,
}

WRITE_MASKS = {
    IRQ_ENABLE:  0x1,
    CLIP:        0x7FFF,
    EDGE:        0xFFFF,
    HIST:        0xFFFF,
    LAMBDA:      0x7FFF,
    SHIFTS:      0xFFFFF,
    TABLE_INDEX: 0x33FF,
}

ERR_SIZE    = 1 << 0
ERR_COMMAND = 1 << 1
ERR_TABLE   = 1 << 2
ERR_FRAMING = 1 << 3
ERR_CONFIG  = 1 << 4

# Stored means, in the order of mean_clear and table_mean
MEAN_ORDER = ("col0", "col1", "row0", "row1")

COL_WORDS_PER_SENSOR = 128
ROW_WORDS_PER_SENSOR = 96
TABLE_WORDS          = 256
ENTRIES_PER_WORD     = 8

# -----------------------------------------------------------------------------
# Operators
# -----------------------------------------------------------------------------
def rshift_round(value, shift):
    """floor((v + 2^(k-1)) / 2^k), and v itself for k = 0."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return low if value < low else high if value > high else value


def sat16(value):
    return clamp(value, -32768, 32767)


def sat_u16(value):
    return clamp(value, 0, 65535)


def recip(n):
    return ((1 << 28) + n // 2) // n


def to_signed16(value):
    return ((value & 0xFFFF) ^ 0x8000) - 0x8000


# -----------------------------------------------------------------------------
# Event counters
# -----------------------------------------------------------------------------
class Events(Counter):
    """Saturations, clamps and negative ties, keyed by site and kind."""

    def limits(self, site, value, low, high):
        self[site + ".low"]  += int(np.count_nonzero(value < low))
        self[site + ".high"] += int(np.count_nonzero(value > high))

    def ties(self, site, value, shift):
        if shift == 0:
            return
        mask = (1 << shift) - 1
        half = 1 << (shift - 1)
        self[site + ".tie_neg"] += int(np.count_nonzero((value < 0) & ((value & mask) == half)))

    def kinds(self):
        """Totals over sites for sat16, sat_u16, clamp and negative ties."""
        kinds = Counter()
        for key, count in self.items():
            site, kind = key.rsplit(".", 1)
            family = site.split(":")[0]
            kinds[family + "." + kind] += count
        return kinds


# -----------------------------------------------------------------------------
# Beats
# -----------------------------------------------------------------------------
def unpack_beats(beats, width, height):
    """Input beats to raw (U14.0) and residual (S12.4) arrays of H x W."""
    beats = np.asarray(beats, dtype=np.uint64)
    if beats.size != width * height // 2:
        raise ValueError("expected %d beats, got %d" % (width * height // 2, beats.size))
    halves = np.empty(beats.size * 2, dtype=np.int64)
    halves[0::2] = (beats & np.uint64(0xFFFFFFFF)).astype(np.int64)
    halves[1::2] = (beats >> np.uint64(32)).astype(np.int64)
    halves = halves.reshape(height, width)
    residual = ((halves & 0xFFFF) ^ 0x8000) - 0x8000
    raw = (halves >> 16) & 0x3FFF
    return raw, residual


def pack_halves(upper, lower):
    """Two 16-bit fields per pixel into 64-bit beats, pixel 2k in bits 31:0."""
    halves = ((upper.astype(np.int64) & 0xFFFF) << 16) | (lower.astype(np.int64) & 0xFFFF)
    halves = halves.reshape(-1).astype(np.uint64)
    return halves[0::2] | (halves[1::2] << np.uint64(32))


def pack_input(raw, residual):
    return pack_halves(raw, residual)


def pack_output(corrected, residual):
    return pack_halves(corrected, residual)


# -----------------------------------------------------------------------------
# Frame records
# -----------------------------------------------------------------------------
class Direction:
    """Weight, solve and blend results of one direction."""

    def __init__(self, name):
        self.name      = name
        self.n         = 0
        self.m         = None
        self.bins      = None
        self.hist      = None
        self.counted   = 0
        self.k         = 0
        self.tau       = 0
        self.w         = None
        self.u         = None
        self.q         = None
        self.off_old   = None
        self.off_new   = None
        self.mean_old  = 0
        self.mean_new  = 0


class Frame:
    """Every intermediate result of one frame, kept for debugging."""

    def __init__(self, sensor, width, height):
        self.sensor   = sensor
        self.width    = width
        self.height   = height
        self.raw      = None
        self.res_in   = None
        self.c_stats  = None
        self.S        = None
        self.D        = None
        self.N        = None
        self.R        = None
        self.M        = 0
        self.col_raw  = None
        self.row_raw  = None
        self.col      = Direction("col")
        self.row      = Direction("row")
        self.c        = None
        self.res_new  = None
        self.hold     = False
        self.events   = Events()


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------
class Block:
    """State of one pertuis_nuc after a core reset.

    residual_rounding selects the residual update: "magnitude" is the rule of
    the specification, "halfup" rounds the signed error. stored_means selects
    "sensor" (four means) or "shared" (one mean per table for both sensors).
    revision "B" adds CMD.HOLD, STATUS.HOLD and its own ID to revision "A".
    """

    def __init__(self, residual_rounding="magnitude", stored_means="sensor", count_events=True,
                 revision="A"):
        if residual_rounding not in ("magnitude", "halfup"):
            raise ValueError("residual_rounding: " + residual_rounding)
        if stored_means not in ("sensor", "shared"):
            raise ValueError("stored_means: " + stored_means)
        if revision not in ID_VALUES:
            raise ValueError("revision: " + revision)
        self.revision          = revision
        self.residual_rounding = residual_rounding
        self.stored_means      = stored_means
        self.count_events      = count_events
        self.col_table         = np.zeros((TABLE_WORDS, ENTRIES_PER_WORD), dtype=np.int64)
        self.row_table         = np.zeros((TABLE_WORDS, ENTRIES_PER_WORD), dtype=np.int64)
        self.means             = [0, 0, 0, 0]
        self.regs              = dict(RESET_VALUES)
        self.error             = 0
        self.irq_status        = 0
        self.sensor            = 0
        self.hold              = False
        self.last              = None
        self.events            = Events()

    # -------------------------------------------------------------------------
    # Configuration fields
    # -------------------------------------------------------------------------
    @property
    def width(self):
        return self.regs[WIDTH]

    @property
    def height(self):
        return self.regs[HEIGHT]

    def field(self, offset, low, bits):
        return (self.regs[offset] >> low) & ((1 << bits) - 1)

    def config(self):
        return {
            "t_clip":     self.field(CLIP, 0, 15),
            "t_edge":     self.field(EDGE, 0, 16),
            "percentile": self.field(HIST, 0, 8),
            "shift_col":  self.field(HIST, 8, 4),
            "shift_row":  self.field(HIST, 12, 4),
            "lambda":     self.field(LAMBDA, 0, 15),
            "k_sigma":    self.field(SHIFTS, 0, 4),
            "k_tau":      self.field(SHIFTS, 4, 4),
            "k_blend":    self.field(SHIFTS, 8, 4),
            "k_res":      self.field(SHIFTS, 12, 4),
            "k_edge":     self.field(SHIFTS, 16, 4),
            "iter_col":   self.field(ITER, 0, 9),
            "iter_row":   self.field(ITER, 16, 9),
        }

    # -------------------------------------------------------------------------
    # Offset tables
    # -------------------------------------------------------------------------
    def col_entries(self, sensor):
        """View of the 1024 column entries of a sensor."""
        base = sensor * COL_WORDS_PER_SENSOR * ENTRIES_PER_WORD
        return self.col_table.reshape(-1)[base:base + 1024]

    def row_entries(self, sensor):
        """View of the 768 row entries of a sensor."""
        base = sensor * ROW_WORDS_PER_SENSOR * ENTRIES_PER_WORD
        return self.row_table.reshape(-1)[base:base + 768]

    def table_word(self, row, address):
        """One 128-bit macro word, entry e in bits 16e + 15 : 16e."""
        table = self.row_table if row else self.col_table
        word = 0
        for entry in range(ENTRIES_PER_WORD):
            word |= (int(table[address, entry]) & 0xFFFF) << (16 * entry)
        return word

    def mean_index(self, row, sensor):
        if self.stored_means == "shared":
            return 2 * row
        return 2 * row + sensor

    def clear_sensor(self, sensor):
        self.col_entries(sensor)[:] = 0
        self.row_entries(sensor)[:] = 0
        self.means[self.mean_index(0, sensor)] = 0
        self.means[self.mean_index(1, sensor)] = 0

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------
    def write_reg(self, offset, value):
        """One APB write outside a frame. Returns False where pslverr is set."""
        offset &= 0xFFC
        value &= 0xFFFFFFFF

        if offset == CMD:
            start = value & 1
            clear = (value >> 1) & 1
            hold = (value >> 2) & 1 if self.revision == "B" else 0
            sensor = (value >> 4) & 1
            if start == clear or (hold and not start):
                self.error |= ERR_COMMAND
                return False
            if start:
                raise ValueError("a frame is started by run_frame(sensor, beats)")
            self.clear_sensor(sensor)
            return True

        if offset == ERROR:
            self.error &= ~value
            return True
        if offset == IRQ_STATUS:
            self.irq_status &= ~value & 1
            return True

        if offset == WIDTH:
            width = value & 0x7FF
            if width < 64 or width > 1024 or width % 16:
                self.error |= ERR_SIZE
                return False
            self.regs[WIDTH] = width
            return True
        if offset == HEIGHT:
            height = value & 0x3FF
            if height < 48 or height > 768 or height % 16:
                self.error |= ERR_SIZE
                return False
            self.regs[HEIGHT] = height
            return True

        if offset == ITER:
            self.regs[ITER] = (min(256, (value >> 16) & 0x1FF) << 16) | min(256, value & 0x1FF)
            return True

        if offset == TABLE_DATA:
            entries = self.table_access()
            if entries is None:
                return False
            entries[0] = to_signed16(value)
            return True

        if offset in WRITE_MASKS:
            self.regs[offset] = value & WRITE_MASKS[offset]
            return True

        if offset in (ID, STATUS, MEAN_COL0, MEAN_COL1, MEAN_ROW0, MEAN_ROW1):
            return True
        return False

    def read_reg(self, offset):
        """One APB read outside a frame, as (prdata, pslverr)."""
        offset &= 0xFFC
        if offset == ID:
            return ID_VALUES[self.revision], False
        if offset == CMD:
            return 0, False
        if offset == STATUS:
            return 1 | (self.sensor << 3) | (STATUS_HOLD if self.hold else 0), False
        if offset == ERROR:
            return self.error, False
        if offset == IRQ_STATUS:
            return self.irq_status, False
        if offset == TABLE_DATA:
            entries = self.table_access()
            if entries is None:
                return 0, True
            return int(entries[0]) & 0xFFFF, False
        if offset in (MEAN_COL0, MEAN_COL1, MEAN_ROW0, MEAN_ROW1):
            return self.means[(offset - MEAN_COL0) // 4] & 0xFFFFFFFF, False
        if offset in self.regs:
            return self.regs[offset], False
        return 0, True

    def table_access(self):
        """Entry chosen by TABLE_INDEX as a one-element view, None if refused."""
        index = self.field(TABLE_INDEX, 0, 10)
        sensor = self.field(TABLE_INDEX, 12, 1)
        row = self.field(TABLE_INDEX, 13, 1)
        if row and index >= 768:
            self.error |= ERR_TABLE
            return None
        entries = self.row_entries(sensor) if row else self.col_entries(sensor)
        return entries[index:index + 1]

    # -------------------------------------------------------------------------
    # Correction and residual update
    # -------------------------------------------------------------------------
    def correct(self, frame, raw, residual, events, site):
        """Corrected pixels c of a pass with the tables as they are now."""
        width, height = frame.width, frame.height
        col_off = self.col_entries(frame.sensor)[:width]
        row_off = self.row_entries(frame.sensor)[:height]
        total = col_off[None, :] + row_off[:, None] + residual
        value = 4 * raw - rshift_round(total, 2)
        if events is not None:
            events.ties("round:" + site, total, 2)
            events.limits("sat_u16:" + site, value, 0, 65535)
        return sat_u16(value)

    def update_residuals(self, corrected, residual, cfg, events):
        left = np.concatenate([corrected[:, :1], corrected[:, :-1]], axis=1)
        right = np.concatenate([corrected[:, 1:], corrected[:, -1:]], axis=1)
        d = 2 * corrected - left - right
        k_res = cfg["k_res"]
        if self.residual_rounding == "magnitude":
            a = rshift_round(2 * np.abs(d), k_res)
            update = np.where(d >= 0, a, -a)
        else:
            update = rshift_round(2 * d, k_res)
        value = residual + update
        active = np.abs(d) < 2 * cfg["t_edge"]
        if events is not None:
            events.limits("sat16:residual", value[active], -32768, 32767)
            events["edge:residual.held"] += int(np.count_nonzero(~active))
        return np.where(active, sat16(value), residual)

    # -------------------------------------------------------------------------
    # Statistics
    # -------------------------------------------------------------------------
    @staticmethod
    def statistics(frame, corrected, t_clip):
        width = frame.width
        h = corrected[:, 1:] - corrected[:, :-1]
        keep = np.abs(h) < t_clip
        frame.S = corrected.sum(axis=0)
        frame.D = np.zeros(width, dtype=np.int64)
        frame.N = np.zeros(width, dtype=np.int64)
        frame.D[:-1] = np.where(keep, h, 0).sum(axis=0)
        frame.N[:-1] = keep.sum(axis=0)
        frame.R = corrected.sum(axis=1)

    # -------------------------------------------------------------------------
    # Weight unit
    # -------------------------------------------------------------------------
    @staticmethod
    def threshold(direction, bins, percentile, shift):
        hist = np.bincount(bins, minlength=32)
        cumulative = np.cumsum(hist)
        counted = int(bins.size)
        k = int(np.argmax(256 * cumulative >= counted * percentile))
        direction.bins    = bins
        direction.hist    = hist
        direction.counted = counted
        direction.k       = k
        direction.tau     = (k + 1) << shift

    def weight_col(self, frame, cfg, events):
        width, height = frame.width, frame.height
        direction = frame.col
        direction.n = width

        frame.col_raw = rshift_round(frame.S * recip(height), 26)
        frame.M = rshift_round(int(frame.col_raw.sum()) * recip(width), 28)
        value = frame.col_raw - frame.M
        if events is not None:
            events.limits("sat16:mean_col", value, -32768, 32767)
        direction.m = sat16(value)

        shift = cfg["shift_col"]
        diff, count = frame.D[:-1], frame.N[:-1]
        counted = 2 * count >= height
        divisor = np.where(counted, count, 1) << shift
        bins = np.minimum(31, (4 * np.abs(diff)) // divisor)[counted]
        self.threshold(direction, bins, cfg["percentile"], shift)

    def weight_row(self, frame, cfg, events):
        width = frame.width
        direction = frame.row
        direction.n = frame.height

        frame.row_raw = rshift_round(frame.R * recip(width), 26)
        value = frame.row_raw - frame.M
        if events is not None:
            events.limits("sat16:mean_row", value, -32768, 32767)
        direction.m = sat16(value)

        shift = cfg["shift_row"]
        m = direction.m
        bins = np.minimum(31, np.abs(m[1:] - m[:-1]) >> shift)
        self.threshold(direction, bins, cfg["percentile"], shift)

    # -------------------------------------------------------------------------
    # Solver
    # -------------------------------------------------------------------------
    @staticmethod
    def edge_weights(m, tau, lam, k_edge):
        w = np.where(np.abs(m[1:] - m[:-1]) <= tau, lam, rshift_round(lam, k_edge))
        return np.append(w, 0).astype(np.int64)

    @staticmethod
    def solve(m, w, iterations, k_tau, k_sigma, events=None, site=""):
        """Primal-dual iterations, every primal from the previous duals."""
        n = m.size
        u = m.copy()
        q = np.zeros(n, dtype=np.int64)
        step = np.zeros(n, dtype=np.int64)
        for _ in range(iterations):
            q_left = np.concatenate([[0], q[:-1]])
            error = u - m - (q - q_left)
            primal = u - rshift_round(error, k_tau)
            u_new = sat16(primal)
            extrapolated = 2 * u_new - u
            ubar = sat16(extrapolated)
            slope = ubar[1:] - ubar[:-1]
            step[:-1] = rshift_round(slope, k_sigma)
            dual = q + step
            if events is not None:
                events.ties("round:primal" + site, error, k_tau)
                events.limits("sat16:primal" + site, primal, -32768, 32767)
                events.limits("sat16:ubar" + site, extrapolated, -32768, 32767)
                events.ties("round:dual" + site, slope, k_sigma)
                events.limits("clamp:dual" + site, dual, -w, w)
            q = np.clip(dual, -w, w)
            u = u_new
        return u, q

    # -------------------------------------------------------------------------
    # Blend
    # -------------------------------------------------------------------------
    def blend(self, frame, direction, entries, row, cfg, events):
        """Blend of one direction. A held frame writes neither table nor stored mean."""
        n = direction.n
        index = self.mean_index(row, frame.sensor)
        stripe = direction.m - direction.u
        mean = self.means[index]
        value = entries[:n] + rshift_round(stripe, cfg["k_blend"]) - mean
        direction.off_old = entries[:n].copy()
        direction.mean_old = mean
        if events is not None:
            events.ties("round:blend_" + direction.name, stripe, cfg["k_blend"])
            events.limits("sat16:blend_" + direction.name, value, -32768, 32767)
        formed = sat16(value)
        total = int(formed.sum()) * recip(n)
        if events is not None:
            events.ties("round:mean_" + direction.name, np.array([total]), 28)
        mean_new = rshift_round(total, 28)
        assert -32768 <= mean_new <= 32767
        if not frame.hold:
            entries[:n] = formed
            self.means[index] = mean_new
        direction.off_new = entries[:n].copy()
        direction.mean_new = self.means[index]

    # -------------------------------------------------------------------------
    # Frame
    # -------------------------------------------------------------------------
    def run_frame(self, sensor, beats, hold=False):
        """Run steps 1 to 8 on one frame and return the output beats."""
        if hold and self.revision != "B":
            raise ValueError("held frames need revision B")
        cfg = self.config()
        frame = Frame(sensor, self.width, self.height)
        frame.hold = bool(hold)
        events = frame.events if self.count_events else None
        self.sensor = sensor
        self.hold = frame.hold
        frame.raw, frame.res_in = unpack_beats(beats, frame.width, frame.height)

        # Statistics pass
        frame.c_stats = self.correct(frame, frame.raw, frame.res_in, events, "stats")
        self.statistics(frame, frame.c_stats, cfg["t_clip"])

        # Column direction
        self.weight_col(frame, cfg, events)
        col = frame.col
        col.w = self.edge_weights(col.m, col.tau, cfg["lambda"], cfg["k_edge"])
        col.u, col.q = self.solve(col.m, col.w, cfg["iter_col"], cfg["k_tau"], cfg["k_sigma"],
                                  events, "_col")
        self.blend(frame, col, self.col_entries(sensor), 0, cfg, events)

        # Row direction
        self.weight_row(frame, cfg, events)
        row = frame.row
        row.w = self.edge_weights(row.m, row.tau, cfg["lambda"], cfg["k_edge"])
        row.u, row.q = self.solve(row.m, row.w, cfg["iter_row"], cfg["k_tau"], cfg["k_sigma"],
                                  events, "_row")
        self.blend(frame, row, self.row_entries(sensor), 1, cfg, events)

        # Correction pass
        frame.c = self.correct(frame, frame.raw, frame.res_in, events, "correct")
        if frame.hold:
            frame.res_new = frame.res_in.copy()
        else:
            frame.res_new = self.update_residuals(frame.c, frame.res_in, cfg, events)

        self.irq_status |= 1
        self.events.update(frame.events)
        self.last = frame
        return pack_output(frame.c, frame.res_new)


# -----------------------------------------------------------------------------
# Cycle budget of steps 2 to 7
# -----------------------------------------------------------------------------
BUDGET_CYCLES = 64000


def phase_cycles(width, height, iter_col, iter_row, lanes=16):
    """Cycles of each phase from the cycle budget table, as (name, cycles)."""
    if lanes not in (1, 2, 4, 8, 16):
        raise ValueError("lanes must divide 16")
    passes = 16 // lanes
    return [
        ("Column weight", 2 * width + 80),
        ("Column solve",  iter_col * max(width // 16, 6) * 2 * passes + 16),
        ("Column blend",  2 * (width // 8) + 30),
        ("Row weight",    height + 80),
        ("Row solve",     iter_row * max(height // 16, 6) * 2 * passes + 16),
        ("Row blend",     2 * (height // 8) + 30),
    ]


def solver_cycles(width, height, iter_col, iter_row, lanes=16):
    return sum(cycles for _, cycles in phase_cycles(width, height, iter_col, iter_row, lanes))


def command_cycles(args):
    lane_counts = [args.lanes] if args.lanes else [16, 8]
    tables = [phase_cycles(args.width, args.height, args.iter, args.iter, lanes)
              for lanes in lane_counts]
    print("Steps 2 to 7 at %dx%d, %d iterations a direction" % (args.width, args.height, args.iter))
    print("%-16s" % "Phase" + "".join("%12s" % ("%d lanes" % lanes) for lanes in lane_counts))
    for index, (name, _) in enumerate(tables[0]):
        print("%-16s" % name + "".join("%12d" % table[index][1] for table in tables))
    totals = [sum(cycles for _, cycles in table) for table in tables]
    print("%-16s" % "Total" + "".join("%12d" % total for total in totals))
    print("%-16s" % "Within budget" + "".join("%12s" % ("yes" if total < BUDGET_CYCLES * 16 // lanes else "no")
                                        for lanes, total in zip(lane_counts, totals)))
    return 0


# -----------------------------------------------------------------------------
# Long-run scenes
# -----------------------------------------------------------------------------
def smooth_scene(width, height, rng, level=6000.0, slope=0.3, blob=60.0):
    """Gentle gradients and three blobs, in raw codes."""
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    scene = level + slope * x - 0.7 * slope * y
    for _ in range(3):
        cx, cy = rng.uniform(0, width), rng.uniform(0, height)
        sigma = rng.uniform(4.0, 12.0)
        scene += rng.uniform(-blob, blob) * np.exp(-((x - cx) ** 2 + (y - cy) ** 2) / (2 * sigma ** 2))
    return scene


def noisy_raw(scene, rng, sigma):
    """Scene plus rounded Gaussian noise, symmetric about every integer."""
    noise = np.rint(rng.normal(0.0, sigma, scene.shape))
    return np.clip(np.rint(scene) + noise, 0, 16383).astype(np.int64)


def command_drift(args):
    variants = [args.variant] if args.variant else ["magnitude", "halfup"]
    verdicts = {}
    for variant in variants:
        verdicts[variant] = drift_run(variant, args.frames)
    if args.variant:
        ok = verdicts[args.variant]
    else:
        ok = verdicts["magnitude"] and not verdicts["halfup"]
    print("drift: %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


def drift_run(variant, frames):
    """Mean residual of a static scene under symmetric temporal noise."""
    width, height = 64, 48
    rng = np.random.default_rng(2024)
    scene = np.rint(smooth_scene(width, height, rng))
    block = Block(residual_rounding=variant, count_events=False)
    block.write_reg(WIDTH, width)
    block.write_reg(HEIGHT, height)
    residual = np.zeros((height, width), dtype=np.int64)
    level = None
    worst, worst_frame = 0.0, 0
    start = time.time()
    print("drift, %s rounding of the residual update, %d frames of %dx%d"
          % (variant, frames, width, height))
    print("%8s %16s %16s %16s" % ("frame", "mean residual", "worst so far", "mean c change"))
    for index in range(frames):
        raw = noisy_raw(scene, rng, 2.0)
        block.run_frame(0, pack_input(raw, residual))
        residual = block.last.res_new
        mean = float(residual.mean())
        if level is None:
            level = float(block.last.c.mean())
        if abs(mean) > abs(worst):
            worst, worst_frame = mean, index
        if (index + 1) % (frames // 10 or 1) == 0:
            print("%8d %16.4f %16.4f %16.2f" % (index + 1, mean, worst, block.last.c.mean() - level))
    passed = abs(worst) <= 1.0
    print("%s: worst mean residual %.4f LSB at frame %d, %.5f LSB a frame, %.1f s, %s"
          % (variant, worst, worst_frame + 1, float(residual.mean()) / frames,
             time.time() - start, "within 1 LSB" if passed else "beyond 1 LSB"))
    return passed


def command_tablemean(args):
    variants = [args.variant] if args.variant else ["sensor", "shared"]
    verdicts = {}
    for variant in variants:
        verdicts[variant] = tablemean_run(variant, args.frames)
    if args.variant:
        ok = verdicts[args.variant]
    else:
        ok = verdicts["sensor"] and not verdicts["shared"]
    print("tablemean: %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


def tablemean_run(variant, frames):
    width, height = 64, 48
    rng = np.random.default_rng(77)
    scenes, stripes, residuals = [], [], []
    for sensor in range(2):
        scenes.append(smooth_scene(width, height, rng))
        col = np.zeros(width)
        row = np.zeros(height)
        col[rng.choice(width, 3, replace=False)] = rng.uniform(-6, 6, 3)
        row[rng.choice(height, 3, replace=False)] = rng.uniform(-6, 6, 3)
        stripes.append(col[None, :] + row[:, None] + 300.0 * sensor)
        residuals.append(np.zeros((height, width), dtype=np.int64))
    block = Block(stored_means=variant, count_events=False)
    block.write_reg(WIDTH, width)
    block.write_reg(HEIGHT, height)
    worst = 0
    start = time.time()
    print("tablemean, %s stored means, %d frames of %dx%d, sensors alternating"
          % (variant, frames, width, height))
    print("%8s %8s %8s %8s %8s %10s" % ("frame", "col0", "col1", "row0", "row1", "worst"))
    for index in range(frames):
        sensor = index % 2
        raw = noisy_raw(scenes[sensor] + stripes[sensor], rng, 1.5)
        block.run_frame(sensor, pack_input(raw, residuals[sensor]))
        residuals[sensor] = block.last.res_new
        worst = max([worst] + [abs(mean) for mean in block.means])
        if (index + 1) % (frames // 10 or 1) == 0:
            print("%8d %8d %8d %8d %8d %10d" % tuple([index + 1] + block.means + [worst]))
    passed = worst <= 1
    print("%s: worst stored mean %d LSB, %.1f s, %s" % (variant, worst, time.time() - start,
                                                      "within 1 LSB" if passed else "beyond 1 LSB"))
    return passed


# -----------------------------------------------------------------------------
# Self-test against per-element loops
# -----------------------------------------------------------------------------
def command_selftest(args):
    import nuc_scalar
    failures = nuc_scalar.selftest(args.seed, args.frames)
    print("selftest: %s" % ("PASS" if failures == 0 else "FAIL, %d mismatches" % failures))
    return 0 if failures == 0 else 1


def command_holdtest(args):
    import nuc_scalar
    failures = nuc_scalar.holdtest(args.seed, args.frames)
    print("holdtest: %s" % ("PASS" if failures == 0 else "FAIL, %d mismatches" % failures))
    return 0 if failures == 0 else 1


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Pertuis-NUC reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    cycles = commands.add_parser("cycles", help="cycle budget of steps 2 to 7")
    cycles.add_argument("--width", type=int, default=1024)
    cycles.add_argument("--height", type=int, default=768)
    cycles.add_argument("--iter", type=int, default=256)
    cycles.add_argument("--lanes", type=int, default=0)

    drift = commands.add_parser("drift", help="mean residual over a long run")
    drift.add_argument("--frames", type=int, default=2000)
    drift.add_argument("--variant", choices=["magnitude", "halfup"])

    tablemean = commands.add_parser("tablemean", help="stored means with alternating sensors")
    tablemean.add_argument("--frames", type=int, default=200)
    tablemean.add_argument("--variant", choices=["sensor", "shared"])

    selftest = commands.add_parser("selftest", help="compare with per-element loops")
    selftest.add_argument("--seed", type=int, default=1)
    selftest.add_argument("--frames", type=int, default=6)

    holdtest = commands.add_parser("holdtest", help="held frames against per-element loops")
    holdtest.add_argument("--seed", type=int, default=2)
    holdtest.add_argument("--frames", type=int, default=6)

    args = parser.parse_args(argv)
    handlers = {
        "cycles":    command_cycles,
        "drift":     command_drift,
        "tablemean": command_tablemean,
        "selftest":  command_selftest,
        "holdtest":  command_holdtest,
    }
    return handlers[args.command](args)


if __name__ == "__main__":
    sys.exit(main())

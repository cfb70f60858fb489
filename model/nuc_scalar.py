# -----------------------------------------------------------------------------
# nuc_scalar.py : per-element loops that cross-check the frame model
# -----------------------------------------------------------------------------
"""Element-by-element version of the frame model, for ``nuc_model.py selftest``
and ``holdtest``.

It keeps the offset tables as 128-bit macro words, decodes the registers
itself and runs the solver in the sweep order of the hardware, so it shares
no array code with the vectorized model.
"""

import numpy as np

import nuc_model as nm


def rr(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def sat_u16(value):
    return max(0, min(65535, value))


def recip(n):
    return ((1 << 28) + n // 2) // n


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# -----------------------------------------------------------------------------
# Scalar block
# -----------------------------------------------------------------------------
class ScalarBlock:
    def __init__(self):
        self.col_words = [0] * 256
        self.row_words = [0] * 256
        self.means = [0, 0, 0, 0]
        self.regs = {}

    # Table entries through the macro words
    def get_entry(self, row, sensor, index):
        words = self.row_words if row else self.col_words
        address = (sensor * (96 if row else 128)) + index // 8
        return signed16(words[address] >> (16 * (index % 8)))

    def set_entry(self, row, sensor, index, value):
        words = self.row_words if row else self.col_words
        address = (sensor * (96 if row else 128)) + index // 8
        shift = 16 * (index % 8)
        words[address] = (words[address] & ~(0xFFFF << shift)) | ((value & 0xFFFF) << shift)

    def decode(self):
        regs = self.regs
        shifts = regs[nm.SHIFTS]
        hist = regs[nm.HIST]
        iters = regs[nm.ITER]
        return dict(
            width=regs[nm.WIDTH], height=regs[nm.HEIGHT],
            t_clip=regs[nm.CLIP] & 0x7FFF, t_edge=regs[nm.EDGE] & 0xFFFF,
            percentile=hist & 0xFF, shift_col=(hist >> 8) & 0xF, shift_row=(hist >> 12) & 0xF,
            lam=regs[nm.LAMBDA] & 0x7FFF,
            k_sigma=shifts & 0xF, k_tau=(shifts >> 4) & 0xF, k_blend=(shifts >> 8) & 0xF,
            k_res=(shifts >> 12) & 0xF, k_edge=(shifts >> 16) & 0xF,
            iter_col=min(256, iters & 0x1FF), iter_row=min(256, (iters >> 16) & 0x1FF))

    # -------------------------------------------------------------------------
    # Frame
    # -------------------------------------------------------------------------
    def run_frame(self, sensor, beats, hold=False):
        cfg = self.decode()
        width, height = cfg["width"], cfg["height"]
        raw = [[0] * width for _ in range(height)]
        res = [[0] * width for _ in range(height)]
        for index, beat in enumerate(int(b) for b in beats):
            y, x = divmod(2 * index, width)
            for half in range(2):
                word = (beat >> (32 * half)) & 0xFFFFFFFF
                raw[y][x + half] = (word >> 16) & 0x3FFF
                res[y][x + half] = signed16(word)
        record = {}

        def corrected():
            c = [[0] * width for _ in range(height)]
            for y in range(height):
                row_off = self.get_entry(1, sensor, y)
                for x in range(width):
                    total = self.get_entry(0, sensor, x) + row_off + res[y][x]
                    c[y][x] = sat_u16(4 * raw[y][x] - rr(total, 2))
            return c

        # Statistics pass
        c = corrected()
        S = [sum(c[y][x] for y in range(height)) for x in range(width)]
        D = [0] * width
        N = [0] * width
        for x in range(width - 1):
            for y in range(height):
                h = c[y][x + 1] - c[y][x]
                if abs(h) < cfg["t_clip"]:
                    D[x] += h
                    N[x] += 1
        R = [sum(c[y]) for y in range(height)]

        # Column weight
        col_raw = [rr(S[x] * recip(height), 26) for x in range(width)]
        M = rr(sum(col_raw) * recip(width), 28)
        mc = [sat16(v - M) for v in col_raw]
        bins = []
        for x in range(width - 1):
            if 2 * N[x] >= height:
                bins.append(min(31, (4 * abs(D[x])) // (N[x] << cfg["shift_col"])))
        tau_col = self.tau(bins, cfg["percentile"], cfg["shift_col"])
        u_col = self.solve(mc, tau_col, cfg["iter_col"], cfg)
        self.blend(0, sensor, mc, u_col, cfg["k_blend"], hold)

        # Row weight
        row_raw = [rr(R[y] * recip(width), 26) for y in range(height)]
        mr = [sat16(v - M) for v in row_raw]
        bins = [min(31, abs(mr[y + 1] - mr[y]) >> cfg["shift_row"]) for y in range(height - 1)]
        tau_row = self.tau(bins, cfg["percentile"], cfg["shift_row"])
        u_row = self.solve(mr, tau_row, cfg["iter_row"], cfg)
        self.blend(1, sensor, mr, u_row, cfg["k_blend"], hold)

        # Correction pass
        c = corrected()
        out = []
        for y in range(height):
            line = c[y]
            for x in range(0, width, 2):
                beat = 0
                for half in range(2):
                    xx = x + half
                    left = line[max(0, xx - 1)]
                    right = line[min(width - 1, xx + 1)]
                    d = 2 * line[xx] - left - right
                    a = rr(2 * abs(d), cfg["k_res"])
                    new = sat16(res[y][xx] + (a if d >= 0 else -a)) if abs(d) < 2 * cfg["t_edge"] else res[y][xx]
                    if hold:
                        new = res[y][xx]
                    beat |= (((line[xx] & 0xFFFF) << 16) | (new & 0xFFFF)) << (32 * half)
                out.append(beat)
        record.update(M=M, tau_col=tau_col, tau_row=tau_row, u_col=u_col, u_row=u_row)
        self.last = record
        return out

    @staticmethod
    def tau(bins, percentile, shift):
        counts = [0] * 32
        for b in bins:
            counts[b] += 1
        total = 0
        for k in range(32):
            total += counts[k]
            if 256 * total >= len(bins) * percentile:
                return (k + 1) << shift
        raise AssertionError("no threshold bin")

    @staticmethod
    def solve(m, tau, iterations, cfg):
        """Sweep order: primal of word j + 1, then dual of word j."""
        n = len(m)
        lam, k_edge = cfg["lam"], cfg["k_edge"]
        w = [lam if abs(m[i + 1] - m[i]) <= tau else rr(lam, k_edge) for i in range(n - 1)] + [0]
        u = list(m)
        q = [0] * n
        words = n // 16
        for _ in range(iterations):
            ubar = [0] * n

            def primal(j):
                for i in range(16 * j, 16 * j + 16):
                    q_left = q[i - 1] if i else 0
                    new = sat16(u[i] - rr(u[i] - m[i] - (q[i] - q_left), cfg["k_tau"]))
                    ubar[i] = sat16(2 * new - u[i])
                    u[i] = new

            def dual(j):
                for i in range(16 * j, 16 * j + 16):
                    if i == n - 1:
                        q[i] = 0
                    else:
                        step = rr(ubar[i + 1] - ubar[i], cfg["k_sigma"])
                        q[i] = max(-w[i], min(w[i], q[i] + step))

            primal(0)
            for j in range(words):
                if j + 1 < words:
                    primal(j + 1)
                dual(j)
        return u

    def blend(self, row, sensor, m, u, k_blend, hold=False):
        n = len(m)
        index = 2 * row + sensor
        mean = self.means[index]
        total = 0
        for i in range(n):
            value = sat16(self.get_entry(row, sensor, i) + rr(m[i] - u[i], k_blend) - mean)
            if not hold:
                self.set_entry(row, sensor, i, value)
            total += value
        if not hold:
            self.means[index] = rr(total * recip(n), 28)


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def random_regs(rng, case):
    sizes = [(64, 48), (80, 64), (128, 48), (64, 96)]
    width, height = sizes[case % len(sizes)]
    if case % 3 == 2:
        return {nm.WIDTH: width, nm.HEIGHT: height, nm.CLIP: 0x7FFF, nm.EDGE: 0xFFFF,
                nm.HIST: (15 << 12) | (0 << 8) | 255, nm.LAMBDA: 0x7FFF,
                nm.SHIFTS: (15 << 16) | (0 << 12) | (0 << 8) | (1 << 4) | 15,
                nm.ITER: (0 << 16) | 0x1FF}
    return {nm.WIDTH: width, nm.HEIGHT: height,
            nm.CLIP: int(rng.integers(0, 1 << 15)), nm.EDGE: int(rng.integers(0, 1 << 16)),
            nm.HIST: int(rng.integers(0, 1 << 16)), nm.LAMBDA: int(rng.integers(0, 1 << 15)),
            nm.SHIFTS: int(rng.integers(0, 1 << 20)),
            nm.ITER: (int(rng.integers(0, 40)) << 16) | int(rng.integers(0, 40))}


def random_frame(rng, width, height, case):
    y, x = np.mgrid[0:height, 0:width]
    level = rng.uniform(1000, 15000)
    raw = level + rng.uniform(-40, 40) * x + rng.uniform(-40, 40) * y + rng.normal(0, 20, (height, width))
    if case % 3 == 2:
        raw[:, : width // 4] = 0
        raw[: height // 4, :] = 16383
        raw[rng.random((height, width)) < 0.05] = 0
    return np.clip(np.rint(raw), 0, 16383).astype(np.int64)


def selftest(seed, frames):
    rng = np.random.default_rng(seed)
    failures = 0
    for case in range(6):
        regs = random_regs(rng, case)
        block = nm.Block()
        scalar = ScalarBlock()
        for offset, value in regs.items():
            assert block.write_reg(offset, value), hex(offset)
        scalar.regs = {offset: block.regs[offset] for offset in block.regs}
        width, height = block.width, block.height

        # Random starting tables through TABLE_DATA
        for sensor in range(2):
            for row, count in ((0, 1024), (1, 768)):
                for index in rng.choice(count, 40, replace=False):
                    value = int(rng.integers(-3000, 3000))
                    block.write_reg(nm.TABLE_INDEX, (row << 13) | (sensor << 12) | int(index))
                    block.write_reg(nm.TABLE_DATA, value & 0xFFFF)
                    scalar.set_entry(row, sensor, int(index), value)

        residuals = [rng.integers(-400, 400, (height, width)), np.zeros((height, width), np.int64)]
        if case % 3 == 2:
            residuals[0][rng.random((height, width)) < 0.1] = 32767
            residuals[0][rng.random((height, width)) < 0.1] = -32768
        for index in range(frames):
            sensor = (index + case) % 2
            beats = nm.pack_input(random_frame(rng, width, height, case), residuals[sensor])
            out_model = block.run_frame(sensor, beats)
            out_scalar = np.array(scalar.run_frame(sensor, beats), dtype=np.uint64)
            residuals[sensor] = block.last.res_new
            checks = {
                "output": np.array_equal(out_model, out_scalar),
                "M": block.last.M == scalar.last["M"],
                "tau_col": block.last.col.tau == scalar.last["tau_col"],
                "tau_row": block.last.row.tau == scalar.last["tau_row"],
                "u_col": list(block.last.col.u) == scalar.last["u_col"],
                "u_row": list(block.last.row.u) == scalar.last["u_row"],
                "means": block.means == scalar.means,
                "col_words": all(block.table_word(0, a) == scalar.col_words[a] for a in range(256)),
                "row_words": all(block.table_word(1, a) == scalar.row_words[a] for a in range(256)),
            }
            bad = [name for name, ok in checks.items() if not ok]
            failures += len(bad)
            print("case %d frame %d sensor %d %dx%d: %s" % (case, index, sensor, width, height,
                                                           "match" if not bad else "MISMATCH " + " ".join(bad)))
    return failures


# -----------------------------------------------------------------------------
# Held frames
# -----------------------------------------------------------------------------
def snapshot(block):
    words = [block.table_word(row, a) for row in (0, 1) for a in range(256)]
    return words, list(block.means)


def command_refusals(block):
    """Revision B refuses HOLD without START; names of the rules broken."""
    bad = []
    before = snapshot(block)
    for value in (nm.CMD_HOLD, nm.CMD_HOLD | nm.CMD_CLEAR, nm.CMD_HOLD | nm.CMD_CLEAR | (1 << 4),
                  nm.CMD_HOLD | nm.CMD_CLEAR | nm.CMD_START):
        block.error = 0
        if block.write_reg(nm.CMD, value) or block.error != nm.ERR_COMMAND:
            bad.append("refusal_0x%02x" % value)
    block.error = 0
    if snapshot(block) != before:
        bad.append("refused_clear")
    if block.read_reg(nm.ID) != (nm.ID_VALUES["B"], False):
        bad.append("id")
    return bad


def holdtest(seed, frames):
    """Held frames between ordinary ones, against the loops and a block without them."""
    rng = np.random.default_rng(seed)
    failures = 0

    # Revision A ignores CMD bit 2
    block_a = nm.Block()
    if not block_a.write_reg(nm.CMD, nm.CMD_CLEAR | nm.CMD_HOLD) or block_a.read_reg(nm.ID)[0] != nm.ID_VALUE:
        print("revision A: CMD bit 2 or ID differs")
        failures += 1

    for case in range(6):
        regs = random_regs(rng, case)
        block = nm.Block(revision="B")
        plain = nm.Block(revision="B")
        scalar = ScalarBlock()
        for offset, value in regs.items():
            assert block.write_reg(offset, value), hex(offset)
            assert plain.write_reg(offset, value), hex(offset)
        scalar.regs = {offset: block.regs[offset] for offset in block.regs}
        width, height = block.width, block.height

        # Random starting tables
        for sensor in range(2):
            for row, count in ((0, 1024), (1, 768)):
                for index in rng.choice(count, 40, replace=False):
                    value = int(rng.integers(-3000, 3000))
                    for model in (block, plain):
                        model.write_reg(nm.TABLE_INDEX, (row << 13) | (sensor << 12) | int(index))
                        model.write_reg(nm.TABLE_DATA, value & 0xFFFF)
                    scalar.set_entry(row, sensor, int(index), value)

        residuals = [rng.integers(-400, 400, (height, width)), np.zeros((height, width), np.int64)]
        for index in range(frames):
            sensor = (index + case) % 2

            # Held frame of either sensor, residuals at the limits now and then
            held_sensor = int(rng.integers(0, 2))
            held_res = rng.integers(-2000, 2000, (height, width))
            if case % 3 == 2:
                held_res[rng.random((height, width)) < 0.1] = 32767
                held_res[rng.random((height, width)) < 0.1] = -32768
            beats = nm.pack_input(random_frame(rng, width, height, case), held_res)
            before = snapshot(block)
            out_model = block.run_frame(held_sensor, beats, hold=True)
            out_scalar = np.array(scalar.run_frame(held_sensor, beats, hold=True), dtype=np.uint64)
            halves = np.empty(out_model.size * 2, dtype=np.int64)
            halves[0::2] = (out_model & np.uint64(0xFFFFFFFF)).astype(np.int64)
            halves[1::2] = (out_model >> np.uint64(32)).astype(np.int64)
            halves = halves.reshape(height, width)
            checks = {
                "output": np.array_equal(out_model, out_scalar),
                "residual": np.array_equal(((halves & 0xFFFF) ^ 0x8000) - 0x8000, held_res),
                "corrected": np.array_equal(halves >> 16, block.last.c_stats),
                "tables": snapshot(block) == before,
                "means": block.means == scalar.means,
                "status": block.read_reg(nm.STATUS)[0] == (1 | (held_sensor << 3) | nm.STATUS_HOLD),
            }
            bad = [name for name, ok in checks.items() if not ok] + command_refusals(block)
            failures += len(bad)
            print("case %d held %d sensor %d %dx%d: %s" % (case, index, held_sensor, width, height,
                                                         "match" if not bad else "MISMATCH " + " ".join(bad)))

            # Ordinary frame, as if no held frame had run
            beats = nm.pack_input(random_frame(rng, width, height, case), residuals[sensor])
            out_model = block.run_frame(sensor, beats)
            out_plain = plain.run_frame(sensor, beats)
            out_scalar = np.array(scalar.run_frame(sensor, beats), dtype=np.uint64)
            residuals[sensor] = block.last.res_new
            checks = {
                "output": np.array_equal(out_model, out_scalar) and np.array_equal(out_model, out_plain),
                "tables": snapshot(block) == snapshot(plain),
                "means": block.means == scalar.means == plain.means,
                "col_words": all(block.table_word(0, a) == scalar.col_words[a] for a in range(256)),
                "row_words": all(block.table_word(1, a) == scalar.row_words[a] for a in range(256)),
                "status": block.read_reg(nm.STATUS)[0] == (1 | (sensor << 3)),
            }
            bad = [name for name, ok in checks.items() if not ok]
            failures += len(bad)
            print("case %d frame %d sensor %d %dx%d: %s" % (case, index, sensor, width, height,
                                                          "match" if not bad else "MISMATCH " + " ".join(bad)))
    return failures

#!/usr/bin/env python3
"""Write the directed cases in tests/cases from the reference model."""

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import comal_model as cm  # noqa: E402
from comal_model import set_address, write_data  # noqa: E402

PREAMBLE = 700
MIN_GAP = 32
# A sweep takes 512 core cycles. We keep the bus quiet for 600 pix_clk cycles
# after an INIT_VOLTAGE write, so the wait also holds with every clock at
# 8.333 ns, where the pipeline drain adds to the 512 cycles.
SWEEP_WAIT = 600
SWEEP_WORDS = 16
GENERATOR = "tools/gen_cases.py"

# Nominal clock periods
CORE_PS = 8333
PIX_PS = 13468

# Sweep rules in core cycles
# The sweep ends up to 548 core cycles after an INIT_VOLTAGE write at the pins,
# and only then does the FIFO free an entry, so the 17th word after the write
# keeps the same 600 cycles as the next pixel.
SWEEP_QUEUE = 600
# An INIT_VOLTAGE word can wait behind 15 words, the pipeline then drains
# through C16, the sweep takes 512 cycles and up to 16 queued words leave back
# to back, 564 core cycles in all. A pixel must not enter the input FIFO before
# then, because queued lines leave back to back and read state ahead of its write.
SWEEP_CLEAR = 600


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# Bus stream

class Stream:
    def __init__(self):
        self.items = []
        self.cycle = 0
        self.frames = 0
        self.lines = 0
        self.last_pixel = None
        self.last_config = None
        self.blank(PREAMBLE, vsync=1)

    def comment(self, text):
        self.items.append(text)

    def emit(self, count, de, vsync, data):
        if count <= 0:
            return
        last = self.items[-1] if self.items else None
        if isinstance(last, list) and last[1:] == [de, vsync, data]:
            last[0] += count
        else:
            self.items.append([count, de, vsync, data])
        self.cycle += count

    def blank(self, count, vsync):
        self.emit(count, 0, vsync, 0)

    def pad_until(self, cycle, vsync):
        self.blank(cycle - self.cycle, vsync)

    def config(self, words):
        for word in words:
            self.emit(1, 1, 1, word)
        if words:
            self.last_config = self.cycle - 1

    def vertical(self, *parts, lead=40, trail=40):
        if self.last_pixel is not None:
            self.blank(1, vsync=1)
            self.pad_until(self.last_pixel + lead, vsync=1)
        previous = self.last_config
        for part in parts:
            if isinstance(part, str):
                self.comment(part)
            elif isinstance(part, int):
                self.blank(part, vsync=1)
            else:
                self.config(part)
        start = self.last_config if self.last_config != previous else self.cycle
        self.blank(trail // 2, vsync=1)
        self.pad_until(max(start + trail, self.cycle + 1), vsync=0)

    def tail(self):
        self.blank(1, vsync=1)
        self.pad_until(self.last_pixel + 64, vsync=1)

    def frame(self):
        self.comment(f"frame {self.frames}")
        self.frames += 1

    def line(self, pixels, period):
        require(len(pixels) < period, "a line needs at least one blank cycle")
        self.comment(f"line {self.lines}")
        self.lines += 1
        start = self.cycle
        for data in pixels:
            self.emit(1, 1, 0, data)
        self.last_pixel = self.cycle - 1
        self.pad_until(start + period, vsync=0)

    def runs(self):
        return [tuple(item) for item in self.items if isinstance(item, list)]

    def text(self, header):
        lines = [f"# {text}" for text in header]
        for item in self.items:
            if isinstance(item, str):
                lines.append(f"# {item}")
            else:
                count, de, vsync, data = item
                lines.append(f"{count} {de} {vsync} {data:06x}")
        return "\n".join(lines) + "\n"


# Sender rules

def pix_cycles(core_cycles):
    return -(-core_cycles * CORE_PS // PIX_PS)


def check_sender(case, runs):
    decoder = cm.ComalModel()
    ready = pix_cycles(SWEEP_CLEAR)
    words = []
    vsync_seen = None
    cycle = 0
    for count, de, vsync, data in runs:
        if vsync and vsync_seen is None and cycle + count > ready:
            vsync_seen = max(cycle, ready)
        for offset in range(count if de else 0):
            kind = "config" if vsync else "pixel"
            if vsync:
                sweeps = decoder.sweeps
                decoder.configure(data & 0xFFFFFF)
                if decoder.sweeps != sweeps:
                    kind = "init"
            words.append((cycle + offset, kind))
        cycle += count

    def rule(name, start, end, minimum, core_cycles=None):
        limit = f"{minimum} pix_clk cycles"
        if core_cycles is not None:
            limit += f" ({core_cycles} core cycles)"
        require(end - start >= minimum,
                f"{case}: {name} is {end - start} pix_clk cycles (cycles {start} to {end}), "
                f"the minimum is {limit}")

    # The stream starts as the reset is released. The pixel domain refuses every
    # word until the reset sweep is done, so the first word of either kind waits
    # as long as a pixel after an INIT_VOLTAGE write, and the first pixel must
    # follow a pix_vsync high sample to start a frame.
    if words:
        rule("reset to the first word", 0, words[0][0], ready, SWEEP_CLEAR)
    first_pixel = next((at for at, kind in words if kind == "pixel"), None)
    if first_pixel is not None:
        require(vsync_seen is not None and vsync_seen < first_pixel,
                f"{case}: no pix_vsync high from cycle {ready}, the end of the reset sweep, "
                f"to the first pixel at cycle {first_pixel}")

    # Gaps at the pins
    last_pixel = last_config = line_start = None
    for index, (at, kind) in enumerate(words):
        if kind == "pixel":
            if index == 0 or words[index - 1] != (at - 1, "pixel"):
                if line_start is not None:
                    rule("line period", line_start, at, MIN_GAP)
                line_start = at
            if last_config is not None:
                rule("last configuration word to next pixel", last_config, at, MIN_GAP)
            last_pixel = at
        else:
            if last_pixel is not None:
                rule("last pixel to first configuration word", last_pixel, at, MIN_GAP)
            last_config = at

        # Sweep after an INIT_VOLTAGE write
        if kind == "init":
            later = words[index + 1:]
            if len(later) > SWEEP_WORDS:
                rule(f"INIT_VOLTAGE write to word {SWEEP_WORDS + 1} after it", at, later[SWEEP_WORDS][0],
                     pix_cycles(SWEEP_QUEUE), SWEEP_QUEUE)
            # A second INIT_VOLTAGE word waits in the FIFO for this sweep, so it
            # must keep the same distance as a pixel.
            follow = next((word for word in later if word[1] != "config"), None)
            if follow is not None:
                target = "pixel" if follow[1] == "pixel" else "INIT_VOLTAGE write"
                rule(f"INIT_VOLTAGE write to the next {target}", at, follow[0],
                     pix_cycles(SWEEP_CLEAR), SWEEP_CLEAR)


# Expected beats

def simulate(runs, model):
    beats = []
    cycle = 0
    sweep_cycle = None
    sweep_words = 0
    for count, de, vsync, data in runs:
        for _ in range(count):
            if cycle < PREAMBLE and (de or not vsync):
                raise CaseError(f"cycle {cycle}: the preamble must hold vsync high and de low")
            if de and sweep_cycle is not None and cycle - sweep_cycle <= SWEEP_WAIT:
                sweep_words += 1
                if sweep_words > SWEEP_WORDS:
                    raise CaseError(f"cycle {cycle}: more than {SWEEP_WORDS} words during a state sweep")

            sweeps = model.sweeps
            beat = model.step(de, vsync, data)
            if model.sweeps != sweeps:
                sweep_cycle, sweep_words = cycle, 0
            if beat is not None:
                beats.append(beat)
            cycle += 1
    return beats, cycle


def bursts(runs):
    found = []
    cycle = 0
    for count, de, vsync, _ in runs:
        kind = None if not de else "config" if vsync else "pixel"
        if kind and found and found[-1][0] == kind and found[-1][2] == cycle - 1:
            found[-1][2] = cycle + count - 1
        elif kind:
            found.append([kind, cycle, cycle + count - 1])
        cycle += count
    return found


def check_periods(case, runs, period, gap=None):
    found = bursts(runs)
    for previous, burst in zip(found, found[1:]):
        if previous[0] == burst[0] == "pixel":
            require(burst[1] - previous[1] == period, f"{case}: line period {burst[1] - previous[1]}")
        elif gap is not None and previous[0] != burst[0]:
            distance = burst[1] - previous[2]
            require(distance == gap, f"{case}: {distance} cycles from {previous[0]} to {burst[0]}")


def differs(runs, num_widths, beats, model_class):
    try:
        other = model_class(num_widths).run(runs)
    except cm.UndefinedEntry:
        return True
    return [b.word for b in other] != [b.word for b in beats] or len(other) != len(beats)


def check_variants(case, runs, num_widths, beats, variants):
    for variant in variants:
        require(differs(runs, num_widths, beats, variant),
                f"{case}: the case does not tell the model from '{variant.__doc__}'")


# Configuration words

def registers(pairs):
    words = []
    for index, value in pairs:
        words += [set_address(cm.TARGET_REGISTERS, index), write_data(value)]
    return words


def block(target, start, values):
    return [set_address(target, start)] + [write_data(v) for v in values]


def position_words(start, records):
    words = [set_address(cm.TARGET_POSITION, start)]
    for k, d in records:
        words += [write_data(d), write_data(k)]
    return words


def gamma_tables(rng):
    tables = []
    for l in range(cm.LANES):
        swing = 30000 + 700 * l
        table = [0] * cm.GAMMA_ENTRIES
        for code in range(256):
            level = swing * code * code // 65025
            table[code] = 32928 + level + rng.randrange(64)
            table[256 + code] = 32608 - level - rng.randrange(64)
        tables.append(table)
    return tables


def gamma_words(tables):
    words = []
    for l, table in enumerate(tables):
        words += block(cm.TARGET_GAMMA[l], 0, table)
    return words


def panel_record(column):
    d = 120 + 3 * column
    tau = 800 + 4 * column // 5
    k = ((1 << 24) + tau // 2) // tau
    return k, d


def random_pixels(rng, count):
    return [rng.randrange(1 << 24) for _ in range(count)]


def recompute(record, m=None, flip=False, gamma=None, prev=None):
    coefs = cm.coefficients(record["k"], record["d"], record["m"] if m is None else m,
                            record["width_times"])
    word = 0
    for l, (code, pol, v_target, v_prev, _) in enumerate(record["lanes"]):
        if flip:
            v_target = gamma[l][(pol ^ 1) << 8 | code]
        if prev is not None:
            v_prev = prev[l]
        word |= cm.lane_word(cm.lane(v_prev, v_target, coefs)) << (15 * l)
    return word


def lane_field(word, l):
    return (word >> (15 * l)) & 0x7FFF


def pick_pixel(rng, column, frame_term, tables, coefs, v_prev, others, every_lane=False):
    """Random pixel whose beat changes when the column starts from any voltage in others."""
    for _ in range(1000):
        data = rng.randrange(1 << 24)
        changed = [False] * cm.LANES
        for l in range(cm.LANES):
            code = (data >> (8 * l)) & 0xFF
            v_target = tables[l][((column + l + frame_term) & 1) << 8 | code]
            word = cm.lane_word(cm.lane(v_prev[l], v_target, coefs))
            changed[l] = all(cm.lane_word(cm.lane(other[l], v_target, coefs)) != word for other in others)
        if all(changed) if every_lane else any(changed):
            return data
    raise CaseError(f"no pixel of column {column} tells its start voltage apart")


# Decoder variants that the config case must tell apart

class ThreeBitTarget(cm.ComalModel):
    """target decoded from bits [18:16]"""

    def configure(self, data):
        super().configure(data & ~0x080000 if data >> 20 == cm.OPCODE_SET_ADDRESS else data)


class TwoBitOpcode(cm.ComalModel):
    """opcode decoded from bits [21:20]"""

    def configure(self, data):
        super().configure(data & 0x3FFFFF)


class AnyOpcodeWrites(cm.ComalModel):
    """every opcode but SET_ADDRESS writes data"""

    def configure(self, data):
        if data >> 20 not in (cm.OPCODE_SET_ADDRESS, cm.OPCODE_WRITE_DATA):
            data = write_data(data)
        super().configure(data)


class KeepHalfRecord(cm.ComalModel):
    """SET_ADDRESS keeps a half-written record"""

    def configure(self, data):
        half = self.half_record
        super().configure(data)
        if data >> 20 == cm.OPCODE_SET_ADDRESS:
            self.half_record = half


class IgnoredClearsHalf(cm.ComalModel):
    """an ignored opcode clears a half-written record"""

    def configure(self, data):
        if data >> 20 not in (cm.OPCODE_SET_ADDRESS, cm.OPCODE_WRITE_DATA):
            self.half_record = None
        super().configure(data)


class WideIndex(cm.ComalModel):
    """register index decoded from more than address bits [5:0]"""

    def write(self, value):
        if self.target == cm.TARGET_REGISTERS and self.address & 0xFFC0:
            self.address = (self.address + 1) & 0xFFFF
            return
        super().write(value)


class PositionPerWord(cm.ComalModel):
    """position address counting per data word"""

    def write(self, value):
        if self.target == cm.TARGET_POSITION and self.half_record is None:
            self.half_record = value
            self.address = (self.address + 1) & 0xFFFF
            return
        super().write(value)


class UnmaskedAddress(cm.ComalModel):
    """table writes lost when the address exceeds the table"""

    def write(self, value):
        size = {1: 512, 2: 512, 3: 512, 4: 1024, 5: 1024, 6: 1024, 7: 1024}.get(self.target)
        if size is None or self.address < size:
            super().write(value)
            return
        target, self.target = self.target, 8
        super().write(value)
        self.target = target


class UnmaskedRegisters(cm.ComalModel):
    """registers keeping all 16 data bits"""

    def write_register(self, index, value):
        super().write_register(index, value)
        if index == cm.REG_LINE_LENGTH:
            self.line_length = value
        elif cm.REG_RATE_MULT <= index < cm.REG_RATE_MULT + 16:
            self.rate_mult[index - cm.REG_RATE_MULT] = value


class NoSweepOnWrite(cm.ComalModel):
    """INIT_VOLTAGE write without a sweep"""

    def write_register(self, index, value):
        if index == cm.REG_INIT_VOLTAGE:
            self.init_voltage = value
            return
        super().write_register(index, value)


class DroppedWriteState(cm.ComalModel):
    """dropped pixels writing their state"""

    def drop(self, data, ordinal, p):
        if p < cm.PIXELS:
            self.evaluate(data, ordinal, p)
        return None


class FrameTermIgnored(cm.ComalModel):
    """FRAME_TERM writes ignored, the frame term always toggling"""

    def write_register(self, index, value):
        if index != cm.REG_FRAME_TERM:
            super().write_register(index, value)


class FrameTermInverted(cm.ComalModel):
    """FRAME_TERM stored inverted"""

    def write_register(self, index, value):
        super().write_register(index, value ^ 1 if index == cm.REG_FRAME_TERM else value)


class FrameTermFlippedByWrites(cm.ComalModel):
    """the written frame term inverted by every later register write"""

    def write_register(self, index, value):
        super().write_register(index, value)
        if index != cm.REG_FRAME_TERM and self.frame_term_written is not None:
            self.frame_term_written ^= 1


class FirstFrameTermWins(cm.ComalModel):
    """the first FRAME_TERM write of a blanking winning"""

    def write_register(self, index, value):
        if index == cm.REG_FRAME_TERM and self.frame_term_written is not None:
            return
        super().write_register(index, value)


class PolarityWithoutLane(cm.ComalModel):
    """polarity without the lane term"""

    def polarity(self, p, l):
        return super().polarity(p, 0)


class OffsetIgnored(cm.ComalModel):
    """COLUMN_OFFSET ignored"""

    def polarity(self, p, l):
        return (p + l + self.frame_term) & 1


class BandAfterBoundary(cm.ComalModel):
    """band counting line > B_i"""

    def band(self):
        return sum(1 for b in self.boundaries if self.line > b)


class FillIgnored(cm.ComalModel):
    """state fills ignored"""

    def write(self, value):
        if self.target in cm.TARGET_STATE:
            self.address = (self.address + 1) & 0xFFFF
            return
        super().write(value)


# Cases

def build_workload(rng, num_widths):
    stream = Stream()
    stream.vertical(
        "registers",
        registers([(cm.REG_LINE_LENGTH, 960), (cm.REG_COLUMN_OFFSET, 0)]),
        "gamma tables",
        gamma_words(gamma_tables(rng)),
        "position records",
        position_words(0, [panel_record(p) for p in range(960)]),
    )
    stream.frame()
    for n in range(6):
        code = 0xFF if n % 2 == 0 else 0x00
        stream.line([code * 0x010101] * 960, 1100)
    stream.tail()
    return stream


def check_workload(records, beats, runs, **_):
    require(len(beats) == 6 * 960, "workload: every pixel gives a beat")
    require(all(r["lanes"][l][0] == (0xFF if r["line"] % 2 == 0 else 0) for r in records for l in range(3)),
            "workload: codes alternate by line")
    check_periods("workload", runs, 1100)


CONFIG_WIDTHS = (4200, 6000, 9000, 13000, 16000)
CONFIG_INIT = 0x5A3C


def config_records(rng):
    t0 = CONFIG_WIDTHS[0]
    segments = list(range(32))
    rng.shuffle(segments)
    records = []
    for i in segments:
        width = cm.table_point(i + 1) - cm.table_point(i)
        x = cm.table_point(i) + rng.randrange(width // 5, 4 * width // 5)
        d = 0 if i >= 24 else rng.randrange(400)
        k = -(-x * 4096 // (t0 - d))
        require(k <= 65535 and cm.segment_of(((t0 - d) * k) >> 12)[0] == i, f"segment {i} record")
        records.append((k, d))
    records += [
        (20000, t0),
        (12000, t0 + 800),
        (15000, 17000),
        (150, 0),
        (65535, 0),
        (40000, 100),
        (250, 0),
        (249, 0),
    ]
    records += [panel_record(rng.randrange(960)) for _ in range(8)]
    return records


def build_config(rng, num_widths):
    tables = gamma_tables(rng)
    records = config_records(rng)
    dummy = [(rng.randrange(500, 30000), rng.randrange(3000)) for _ in range(4)]

    head = [(cm.REG_LINE_LENGTH, 0xF828), (cm.REG_COLUMN_OFFSET, 0xFFFE),
            (cm.REG_FRAME_TERM, 0xFFFF), (cm.REG_INIT_VOLTAGE, CONFIG_INIT)]
    rest = []
    for index in range(0x04, 0x40):
        if 0x10 <= index < 0x1F:
            i = index - 0x10
            value = i + 1 if i < 3 else 0xF800 | (200 + 100 * i)
        elif 0x20 <= index < 0x30:
            value = [0xF100, 0x0C0, 0x180, 0x800][index - 0x20] if index < 0x24 \
                else rng.randrange(0x40, 0x400)
        elif 0x30 <= index < 0x30 + num_widths:
            value = CONFIG_WIDTHS[index - 0x30]
        else:
            value = rng.randrange(1, 1 << 16)
        rest.append(value)

    lane2 = tables[2][0x1F0:] + tables[2][:0x1F0]
    first = list(records)
    first[0], first[7], first[8] = dummy[:3]
    k8, d8 = records[8]
    positions = position_words(0xFC00, first)
    positions += [set_address(cm.TARGET_POSITION, 5), write_data(9999)]
    positions += position_words(7, [records[7]])
    positions += [set_address(cm.TARGET_POSITION, 8), write_data(d8),
                  0x000000 | rng.randrange(1 << 16), 0x310000 | rng.randrange(1 << 16), write_data(k8)]
    positions += position_words(1023, [dummy[3], records[0]])

    fills = block(cm.TARGET_STATE[0], 0xFC00, [rng.randrange(1 << 16) for _ in range(16)])
    fills += block(cm.TARGET_STATE[1], 16, [rng.randrange(1 << 16) for _ in range(8)])
    fills += block(cm.TARGET_STATE[2], 1020, [rng.randrange(1 << 16) for _ in range(12)])

    ignored = [set_address(cm.TARGET_REGISTERS, cm.REG_LINE_LENGTH),
               0x000003, 0x310004, 0xA20005, 0x920002, 0xF00006]
    unused = []
    aliases = {8: 0, 9: 0x8A, 10: 0x13, 11: 0x1C0, 12: 10, 13: 0, 14: 1, 15: 2}
    for target, address in aliases.items():
        unused += [set_address(target, address), write_data(3), write_data(0xBEEF)]

    stream = Stream()
    stream.vertical(
        "state fill before the sweep",
        block(cm.TARGET_STATE[1], 0, [rng.randrange(1 << 16) for _ in range(4)]),
        "registers 0x00 to 0x03, then the sweep",
        [set_address(cm.TARGET_REGISTERS, 0)] + [write_data(v) for _, v in head],
        SWEEP_WAIT,
        "registers 0x04 to 0x3f, then COLUMN_OFFSET through the upper address bits",
        block(cm.TARGET_REGISTERS, 0x04, rest),
        registers([(0x0141, 1)]),
        "gamma tables",
        block(cm.TARGET_GAMMA[0], 0xFE00, tables[0]),
        block(cm.TARGET_GAMMA[1], 0, tables[1]),
        block(cm.TARGET_GAMMA[2], 0x1F0, lane2),
        "position records",
        positions,
        "state fills",
        fills,
        "ignored opcodes",
        ignored,
        "unused targets",
        unused,
    )
    stream.frame()
    for _ in range(4):
        stream.line(random_pixels(rng, 48), 80)
    stream.vertical(
        "second frame: longer lines, slower band 0",
        registers([(cm.REG_LINE_LENGTH, 48), (cm.REG_RATE_MULT, 0x0E0)]),
    )
    stream.frame()
    for _ in range(4):
        stream.line(random_pixels(rng, 48), 80)
    stream.tail()
    return stream


def check_config(records, beats, runs, num_widths, **_):
    segments = set()
    seen = set()
    last_target = {}
    for record in records:
        reach = max(result.width for *_, result in record["lanes"])
        for c in record["coefs"][:reach + 1]:
            segments.add(c.segment)
            if c.flag:
                seen.add("time unreachable" if c.time == 0 else "rate unreachable")
            if c.time * record["r"] >> 12 > 65535:
                seen.add("x saturated")
        if (record["k"] * record["m"]) >> 8 > 65535:
            seen.add("r saturated")
        if record["d"] >= record["width_times"][0]:
            seen.add("far column")
        if record["beat"].frame == 1 and record["column"] >= 40:
            seen.add("formerly dropped column")
        for l, (_, _, v_target, v_prev, result) in enumerate(record["lanes"]):
            if result.full_scale:
                seen.add("full scale up" if result.drive == 65535 else "full scale down")
            for w, a in enumerate(result.candidates[:result.width]):
                if not record["coefs"][w].flag:
                    seen.add("above range" if a > 65535 else "below range")
            key = (l, record["column"])
            if key in last_target and last_target[key] != v_prev:
                seen.add("state differs from target")
            last_target[key] = v_target
    require(segments >= set(range(32)), f"config: segments {sorted(set(range(32)) - segments)} not hit")
    chosen = {result.width for r in records for *_, result in r["lanes"]}
    require(chosen == set(range(num_widths)), f"config: widths chosen {sorted(chosen)}")
    wanted = {"time unreachable", "rate unreachable", "x saturated", "r saturated", "far column",
              "formerly dropped column", "full scale up", "full scale down", "above range",
              "below range", "state differs from target"}
    require(seen >= wanted, f"config: not covered: {sorted(wanted - seen)}")
    pixels = 8 * 48
    require(len(beats) == 4 * 40 + 4 * 48 and pixels - len(beats) == 32, "config: dropped pixels")
    check_variants("config", runs, num_widths, beats, [
        ThreeBitTarget, TwoBitOpcode, AnyOpcodeWrites, KeepHalfRecord, IgnoredClearsHalf,
        WideIndex, PositionPerWord, UnmaskedAddress, UnmaskedRegisters,
        NoSweepOnWrite, DroppedWriteState, FrameTermIgnored, FillIgnored,
    ])


def build_right_chip(rng, num_widths):
    stream = Stream()
    stream.vertical(
        "registers",
        registers([(cm.REG_LINE_LENGTH, 32), (cm.REG_COLUMN_OFFSET, 960), (cm.REG_FRAME_TERM, 0)]),
        "gamma tables",
        gamma_words(gamma_tables(rng)),
        "position records",
        position_words(0, [panel_record(960 + p) for p in range(32)]),
    )
    stream.frame()
    for _ in range(3):
        stream.line(random_pixels(rng, 32), 48)
    stream.vertical(registers([(cm.REG_COLUMN_OFFSET, 961), (cm.REG_FRAME_TERM, 0)]))
    stream.frame()
    for _ in range(3):
        stream.line(random_pixels(rng, 32), 48)
    stream.tail()
    return stream


def check_right_chip(records, beats, runs, num_widths, **_):
    pattern = sorted({(r["beat"].frame, r["offset"], r["frame_term"]) for r in records})
    require(pattern == [(0, 0, 0), (1, 1, 0)], f"right_chip: frames {pattern}")
    check_variants("right_chip", runs, num_widths, beats, [OffsetIgnored, PolarityWithoutLane])


# Blankings of the polarity case. A FRAME_TERM word is written both equal to and
# against what toggling would give, and in some blankings other register writes
# follow it.
POLARITY_BLANKINGS = (
    None,
    [(cm.REG_FRAME_TERM, 0)],
    None,
    [(cm.REG_FRAME_TERM, 0), (cm.REG_FRAME_TERM, 0xFFFF)],
    [(cm.REG_FRAME_TERM, 1), (cm.REG_LINE_LENGTH, 16)],
    [(cm.REG_FRAME_TERM, 0), (cm.REG_COLUMN_OFFSET, 0), (cm.REG_LINE_LENGTH, 16), (cm.REG_RATE_MULT, 0x100)],
    [(cm.REG_FRAME_TERM, 1), (cm.REG_LINE_LENGTH, 16), (cm.REG_COLUMN_OFFSET, 2)],
)
POLARITY_TERMS = [0, 0, 1, 1, 1, 0, 1]


def build_polarity(rng, num_widths):
    stream = Stream()
    stream.vertical(
        "registers",
        registers([(cm.REG_LINE_LENGTH, 16)]),
        "gamma tables",
        gamma_words(gamma_tables(rng)),
        "position records",
        position_words(0, [panel_record(p) for p in range(16)]),
    )
    for n, pairs in enumerate(POLARITY_BLANKINGS):
        if pairs:
            stream.vertical(registers(pairs))
        elif n:
            stream.vertical()
        stream.frame()
        for _ in range(2):
            stream.line(random_pixels(rng, 16), 40)
    stream.tail()
    return stream


def check_polarity(records, beats, runs, num_widths, model, **_):
    frames = len(POLARITY_BLANKINGS)
    terms = [None] * frames
    visible = set()
    for record in records:
        frame = record["beat"].frame
        terms[frame] = record["frame_term"]
        flipped = recompute(record, flip=True, gamma=model.gamma)
        for l, (_, pol, *_) in enumerate(record["lanes"]):
            if lane_field(flipped, l) != lane_field(record["beat"].word, l):
                visible.add((frame, l, pol))
    require(terms == POLARITY_TERMS, f"polarity: frame terms {terms}")
    missing = {(f, l, p) for f in range(frames) for l in range(3) for p in range(2)} - visible
    require(not missing, f"polarity: gamma halves not checked: {sorted(missing)}")
    check_variants("polarity", runs, num_widths, beats,
                   [FrameTermIgnored, FirstFrameTermWins, PolarityWithoutLane, FrameTermInverted,
                    FrameTermFlippedByWrites])


BAND_BOUNDARIES = (3, 17, 64, 100, 181, 250, 333, 420, 512, 600, 701, 800, 901, 1000, 1079)
BAND_RATES = (0x100, 0x0E0, 0x0C0, 0x120, 0x080, 0x200, 0x040, 0x300,
              0x0A0, 0x180, 0x060, 0x400, 0x110, 0x0F0, 0x800, 0xFFF)
BAND_RECORDS = ((6000, 100), (9000, 300), (12000, 200), (4000, 50))


def build_bands(rng, num_widths):
    stream = Stream()
    stream.vertical(
        "registers",
        registers([(cm.REG_LINE_LENGTH, 4)]),
        block(cm.TARGET_REGISTERS, cm.REG_BAND_BOUNDARY, BAND_BOUNDARIES),
        block(cm.TARGET_REGISTERS, cm.REG_RATE_MULT, BAND_RATES),
        "gamma tables",
        gamma_words(gamma_tables(rng)),
        "position records",
        position_words(0, BAND_RECORDS),
    )
    stream.frame()
    for _ in range(1080):
        stream.line(random_pixels(rng, 4), 32)
    stream.tail()
    return stream


def check_bands(records, beats, runs, num_widths, **_):
    by_line = {}
    for record in records:
        by_line.setdefault(record["line"], []).append(record)
    require(sorted(by_line) == list(range(1080)), "bands: 1080 lines")
    bands = [by_line[n][0]["band"] for n in range(1080)]
    require(bands == [cm.row_band(n, BAND_BOUNDARIES) for n in range(1080)] and set(bands) == set(range(16)),
            "bands: every band reached")
    for b, boundary in enumerate(BAND_BOUNDARIES):
        before = any(recompute(r, m=BAND_RATES[b]) != r["beat"].word for r in by_line[boundary])
        after = any(recompute(r, m=BAND_RATES[b + 1]) != r["beat"].word for r in by_line[boundary - 1])
        require(before and after, f"bands: boundary {b} at line {boundary} not visible")
    check_variants("bands", runs, num_widths, beats, [BandAfterBoundary])


def state_fill(rng):
    words = []
    for target in cm.TARGET_STATE:
        words += block(target, 0, [rng.randrange(1 << 16) for _ in range(4)])
    return words


def build_fill_short(rng, num_widths):
    stream = Stream()
    stream.vertical(
        "registers",
        registers([(cm.REG_LINE_LENGTH, 4)]),
        "gamma tables",
        gamma_words(gamma_tables(rng)),
        "position records",
        position_words(0, [panel_record(p) for p in range(4)]),
        "state fill, last word 32 cycles before the first pixel",
        state_fill(rng),
        lead=MIN_GAP, trail=MIN_GAP,
    )
    for frame in range(2):
        if frame:
            stream.vertical(
                "state fill, first word 32 cycles after the last pixel",
                state_fill(rng),
                lead=MIN_GAP, trail=MIN_GAP,
            )
        stream.frame()
        for _ in range(32):
            stream.line(random_pixels(rng, 4), MIN_GAP)
    stream.tail()
    return stream


def check_fill_short(records, beats, runs, num_widths, **_):
    require(len(beats) == 2 * 32 * 4, "fill_short: every pixel gives a beat")
    check_periods("fill_short", runs, MIN_GAP, gap=MIN_GAP)
    check_variants("fill_short", runs, num_widths, beats, [FillIgnored])


def build_full_rate(rng, num_widths):
    stream = Stream()
    stream.vertical(
        "registers",
        registers([(cm.REG_LINE_LENGTH, 64)]),
        "gamma tables",
        gamma_words(gamma_tables(rng)),
        "position records",
        position_words(0, [panel_record(p) for p in range(64)]),
    )
    stream.frame()
    # One blank cycle between lines is the least that still marks a line start.
    for _ in range(48):
        stream.line(random_pixels(rng, 64), 65)
    stream.tail()
    return stream


def check_full_rate(records, beats, runs, **_):
    require(len(beats) == 48 * 64, "full_rate: every pixel gives a beat")
    check_periods("full_rate", runs, 65)


SWEEP_INIT = 0x6000


def build_sweep(rng, num_widths):
    tables = gamma_tables(rng)
    records = [panel_record(p) for p in range(cm.PIXELS)]
    times = cm.DEFAULT_WIDTH_TIMES[:num_widths]

    def line(frame_term, v_prev, others):
        pixels = []
        for p, (k, d) in enumerate(records):
            coefs = cm.coefficients(k, d, 0x100, times)
            pixels.append(pick_pixel(rng, p, frame_term, tables, coefs, v_prev(p), others(p)))
        return pixels

    fills = [[rng.randrange(0x9000, 1 << 16) for _ in range(cm.PIXELS)] for _ in range(cm.LANES)]
    stream = Stream()
    stream.vertical(
        "LINE_LENGTH 0 for 1024 pixels",
        registers([(cm.REG_LINE_LENGTH, 0)]),
        "gamma tables",
        gamma_words(tables),
        "position records",
        position_words(0, records),
    )
    stream.frame()
    stream.line(line(0, lambda p: [0x8000] * 3, lambda p: [[0] * 3, [0xFFFF] * 3]), 1100)
    stream.vertical(
        "state fill of every column, then the sweep over it",
        [w for l in range(cm.LANES) for w in block(cm.TARGET_STATE[l], 0, fills[l])],
        registers([(cm.REG_INIT_VOLTAGE, SWEEP_INIT)]),
        SWEEP_WAIT,
    )
    stream.frame()
    # Pixels past the column count's stop at 1024 give no beat.
    beyond = random_pixels(rng, 6)
    stream.line(line(1, lambda p: [SWEEP_INIT] * 3, lambda p: [[fills[l][p] for l in range(cm.LANES)]]) + beyond,
                1100)
    stream.tail()
    return stream


def check_sweep(records, beats, runs, num_widths, **_):
    require(len(beats) == 2 * cm.PIXELS and beats[-1].ordinal == 2 * cm.PIXELS - 1,
            "sweep: both lines give 1024 beats")
    for record in records:
        after_reset = record["beat"].frame == 0
        start = 0x8000 if after_reset else SWEEP_INIT
        require(all(lane[3] == start for lane in record["lanes"]),
                f"sweep: column {record['column']} does not start from the sweep value")
        if after_reset:
            require(recompute(record, prev=[0] * 3) != record["beat"].word,
                    f"sweep: column {record['column']} hides a missed sweep after reset")
    check_variants("sweep", runs, num_widths, beats, [NoSweepOnWrite])


# The address_hold case leaves the configuration address on one register at the
# end of each blanking, so the register must keep its value while the pixels
# and other words of the frame go past.
HOLD_BOUNDARIES = tuple(range(1, 16))
HOLD_RATES = tuple(0x0C0 + 0x30 * b for b in range(16))
HOLD_WIDTHS = (2500, 4500, 7000, 10000, 14000)
HOLD_RECORDS = ((14000, 150), (9000, 400))


def held_register(index):
    class HeldRegister(cm.ComalModel):
        def step(self, de, vsync, data):
            beat = super().step(de, vsync, data)
            if de and self.address & 0x3F == index:
                self.write_register(index, data & 0xFFFF)
            return beat

    HeldRegister.__doc__ = f"register {index:#04x} loaded from every word while addressed"
    return HeldRegister


HOLD_REGISTERS = ([cm.REG_RATE_MULT + b for b in range(16)] +
                  [cm.REG_BAND_BOUNDARY + i for i in range(15)] +
                  [cm.REG_WIDTH_TIME + w for w in range(5)])


def build_address_hold(rng, num_widths):
    stream = Stream()
    stream.vertical(
        "registers",
        registers([(cm.REG_LINE_LENGTH, 2)]),
        block(cm.TARGET_REGISTERS, cm.REG_BAND_BOUNDARY, HOLD_BOUNDARIES),
        block(cm.TARGET_REGISTERS, cm.REG_RATE_MULT, HOLD_RATES),
        block(cm.TARGET_REGISTERS, cm.REG_WIDTH_TIME, HOLD_WIDTHS[:num_widths]),
        "gamma tables",
        gamma_words(gamma_tables(rng)),
        "position records",
        position_words(0, HOLD_RECORDS),
    )
    held = HOLD_REGISTERS[:31 + num_widths]
    for n, index in enumerate(held):
        if index >= cm.REG_WIDTH_TIME:
            lines, value = 2, HOLD_WIDTHS[index - cm.REG_WIDTH_TIME - 1]
        elif index >= cm.REG_RATE_MULT:
            lines, value = index - cm.REG_RATE_MULT + 1, HOLD_RATES[index - cm.REG_RATE_MULT - 1]
        else:
            lines, value = index - cm.REG_BAND_BOUNDARY + 2, HOLD_BOUNDARIES[index - cm.REG_BAND_BOUNDARY - 1]
        # Half of the blankings leave the address there by a write to the
        # register below, the others by a bare SET_ADDRESS and an ignored word.
        if n % 2 and index not in (cm.REG_RATE_MULT, cm.REG_BAND_BOUNDARY, cm.REG_WIDTH_TIME):
            words = [set_address(cm.TARGET_REGISTERS, index - 1), write_data(value)]
        else:
            words = [set_address(cm.TARGET_REGISTERS, index), 0x300000 | rng.randrange(1 << 16)]
        stream.vertical(f"address left on register {index:#04x}", words)
        stream.frame()
        for _ in range(lines):
            stream.line(random_pixels(rng, 2), MIN_GAP)
    stream.tail()
    return stream


def check_address_hold(records, beats, runs, num_widths, **_):
    require(len({r["band"] for r in records}) == 16, "address_hold: every band used")
    check_variants("address_hold", runs, num_widths, beats,
                   [held_register(index) for index in HOLD_REGISTERS[:31 + num_widths]])


# A replay after a reset in mid-fill. Its first line reads columns 0 and 1 of
# every lane, and each lane word tells the sweep value from FILL_RESET_VOLTAGE,
# the voltage of the fill words that the testbench drives before the reset.
FILL_RESET_VOLTAGE = 0x0400


def build_fill_reset(rng, num_widths):
    tables = gamma_tables(rng)
    records = [panel_record(p) for p in range(2)]
    times = cm.DEFAULT_WIDTH_TIMES[:num_widths]
    pixels = [pick_pixel(rng, p, 0, tables, cm.coefficients(k, d, 0x100, times), [0x8000] * 3,
                         [[FILL_RESET_VOLTAGE] * 3], every_lane=True)
              for p, (k, d) in enumerate(records)]
    entries = []
    for l in range(cm.LANES):
        for p, data in enumerate(pixels):
            code = (data >> (8 * l)) & 0xFF
            for pol in (0, 1):
                entries += [set_address(cm.TARGET_GAMMA[l], pol << 8 | code), write_data(tables[l][pol << 8 | code])]
    stream = Stream()
    stream.vertical(
        "registers",
        registers([(cm.REG_LINE_LENGTH, 2)]),
        "gamma entries of the codes used",
        entries,
        "position records",
        position_words(0, records),
    )
    stream.frame()
    stream.line(pixels, MIN_GAP)
    stream.tail()
    return stream


def check_fill_reset(records, beats, runs, num_widths, **_):
    require(len(beats) == 2, "fill_reset: two beats")
    for record in records:
        filled = recompute(record, prev=[FILL_RESET_VOLTAGE] * 3)
        for l in range(cm.LANES):
            require(lane_field(filled, l) != lane_field(record["beat"].word, l),
                    f"fill_reset: lane {l} of column {record['column']} hides a fill")


# Lines of one pixel, and single state fills of column 0 in blanking. Every
# token passes the lane pipeline alone, with no neighbour to keep its clock
# running. Each entry gives the filled lane (None for a blanking without a
# fill), the gaps from the last pixel to the blanking's words and from them to
# the next pixel, and the line periods of the frame that follows.
SPARSE_FRAMES = (
    (None, 40, 40, (32, 45, 33)),
    (0, MIN_GAP, MIN_GAP, (32, 64)),
    (1, 40, 300, (40,)),
    (2, MIN_GAP, MIN_GAP, (33, 32, 50)),
    (None, MIN_GAP, 40, (32,)),
    (0, 100, 100, (32,)),
    (1, MIN_GAP, MIN_GAP, (32, 32)),
    (2, 64, 500, (64, 40)),
)
SPARSE_SPREAD = 0x2000


class FillLog(cm.ComalModel):
    """model that keeps every state fill with the voltage it replaces"""

    def __init__(self, num_widths=3):
        self.fills = []
        super().__init__(num_widths)

    def write(self, value):
        if self.target in cm.TARGET_STATE:
            l = self.target - cm.TARGET_STATE[0]
            column = self.address & 0x3FF
            self.fills.append(dict(ordinal=self.ordinal, lane=l, column=column,
                                   old=self.state[l][column], voltage=value))
        super().write(value)


def build_sparse(rng, num_widths):
    tables = gamma_tables(rng)
    k, d = panel_record(0)
    coefs = cm.coefficients(k, d, 0x100, cm.DEFAULT_WIDTH_TIMES[:num_widths])
    stream = Stream()
    for lane, lead, trail, periods in SPARSE_FRAMES:
        model = cm.ComalModel(num_widths)
        model.run(stream.runs())
        before = [model.state[l][0] for l in range(cm.LANES)]
        parts = []
        if stream.last_pixel is None:
            parts += ["gamma tables", gamma_words(tables),
                      "position record of column 0", position_words(0, [(k, d)])]
        if lane is None:
            first = random_pixels(rng, 1)[0]
        else:
            voltage = before[lane]
            while abs(voltage - before[lane]) < SPARSE_SPREAD:
                voltage = rng.randrange(1 << 16)
            after = list(before)
            after[lane] = voltage
            parts += [f"state fill of column 0 in lane {lane}",
                      [set_address(cm.TARGET_STATE[lane], 0), write_data(voltage)]]
            first = pick_pixel(rng, 0, model.frame_term ^ 1, tables, coefs, after, [before])
        stream.vertical(*parts, lead=lead, trail=trail)
        stream.frame()
        stream.line([first], periods[0])
        for period in periods[1:]:
            stream.line(random_pixels(rng, 1), period)
    stream.tail()
    return stream


def check_sparse(records, beats, runs, num_widths, **_):
    found = bursts(runs)
    lines = [burst for burst in found if burst[0] == "pixel"]
    require(all(burst[1] == burst[2] for burst in lines), "sparse: a line holds more than one pixel")
    require(len(beats) == len(lines) == sum(len(entry[3]) for entry in SPARSE_FRAMES),
            "sparse: every line gives one beat")
    require(len({r["beat"].frame for r in records}) == len(SPARSE_FRAMES), "sparse: frames")

    logger = FillLog(num_widths)
    logger.run(runs)
    fills = logger.fills
    require(sorted({fill["lane"] for fill in fills}) == list(range(cm.LANES)), "sparse: every lane filled")
    require(len(fills) == sum(1 for entry in SPARSE_FRAMES if entry[0] is not None), "sparse: fills")

    # One fill in each blanking
    blanking = [fill["ordinal"] for fill in fills]
    require(len(set(blanking)) == len(blanking), "sparse: two fills in one blanking")

    for fill in fills:
        lane = fill["lane"]
        reader = next((r for r in records if r["beat"].ordinal >= fill["ordinal"]), None)
        require(reader is not None and reader["beat"].ordinal == fill["ordinal"] and
                reader["column"] == fill["column"] and reader["lanes"][lane][3] == fill["voltage"],
                f"sparse: the line after the fill in lane {lane} does not read it")
        previous = [v_prev for _, _, _, v_prev, _ in reader["lanes"]]
        previous[lane] = fill["old"]
        unfilled = recompute(reader, prev=previous)
        require(lane_field(unfilled, lane) != lane_field(reader["beat"].word, lane),
                f"sparse: lane {lane} of pixel {reader['beat'].ordinal} hides its fill")
    check_variants("sparse", runs, num_widths, beats, [FillIgnored])


CASES = {
    "workload": (11, build_workload, check_workload,
                 "power and drop workload, full-scale codes alternating by line"),
    "config": (12, build_config, check_config,
               "every kind of configuration packet, table segments, unreachable widths, saturation"),
    "right_chip": (13, build_right_chip, check_right_chip,
                   "right-hand chip of a 1920-wide panel, then an odd column offset"),
    "polarity": (14, build_polarity, check_polarity,
                 "frame term with and without FRAME_TERM words, both gamma halves of every lane"),
    "bands": (15, build_bands, check_bands,
              "1080 lines crossing every band boundary with distinct rate multipliers"),
    "fill_short": (16, build_fill_short, check_fill_short,
                   "state fills at the shortest configuration gaps, lines at the shortest period"),
    "full_rate": (17, build_full_rate, check_full_rate,
                  "64-pixel lines back to back, for every clock at 8.333 ns"),
    "sweep": (18, build_sweep, check_sweep,
              "1024-pixel lines after the post-reset sweep and after a sweep over filled columns"),
    "address_hold": (19, build_address_hold, check_address_hold,
                     "configuration address left on each register while pixels and other words pass"),
    "fill_reset": (20, build_fill_reset, check_fill_reset,
                   "short first line that shows a state fill left over from before a reset"),
    "sparse": (21, build_sparse, check_sparse,
               "one-pixel lines and single state fills, each alone in the lane pipeline"),
}


def generate(name, num_widths, directory):
    seed, build, check, summary = CASES[name]
    stream = build(random.Random(seed), num_widths)
    runs = stream.runs()
    check_sender(name, runs)
    records = []
    model = cm.ComalModel(num_widths, trace=records.append)
    beats, cycles = simulate(runs, model)
    check(records=records, beats=beats, runs=runs, num_widths=num_widths, cycles=cycles, model=model)

    header = [f"generated by {GENERATOR} (seed {seed}), do not edit", f"{name}: {summary}"]
    words_text = stream.text(header + [f"{cycles} pix_clk cycles, {model.ordinal} pixels"])
    expect_text = cm.format_expect(beats, num_widths, header + [f"{len(beats)} beats"])
    (directory / f"{name}.words").write_text(words_text)
    (directory / f"{name}.expect").write_text(expect_text)
    return cycles, len(words_text.splitlines()), len(beats)


def main(argv):
    parser = argparse.ArgumentParser(description="Write the directed cases from the reference model.")
    parser.add_argument("--num-widths", type=int, default=3, choices=cm.NUM_WIDTHS_RANGE)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    parser.add_argument("cases", nargs="*", metavar="case",
                        help=f"cases to write (default all: {', '.join(CASES)})")
    args = parser.parse_args(argv)
    names = args.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")

    try:
        if not args.check:
            args.out.mkdir(parents=True, exist_ok=True)
            for name in names:
                cycles, lines, beats = generate(name, args.num_widths, args.out)
                print(f"{name}: {cycles} cycles, {lines} lines, {beats} beats")
            return 0

        failed = []
        with tempfile.TemporaryDirectory() as scratch:
            scratch = Path(scratch)
            for name in names:
                generate(name, args.num_widths, scratch)
                for suffix in (".words", ".expect"):
                    committed = args.out / (name + suffix)
                    fresh = scratch / (name + suffix)
                    if not committed.exists() or not filecmp.cmp(committed, fresh, shallow=False):
                        failed.append(str(committed))
        for path in failed:
            print(f"differs from the generator: {path}", file=sys.stderr)
        if failed:
            return 1
        print(f"{len(names)} cases match the generator")
        return 0
    except (CaseError, cm.UndefinedEntry) as error:
        print(f"gen_cases: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

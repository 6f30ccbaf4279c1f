#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Generates the testbench cases from the core model
# ============================================================================

import argparse
import math
import sys
import time
from pathlib import Path

import numpy as np

import rte_model as model
from rte_model import ApbOp, Record

CASES_DIR = model.REPOSITORY / "tests" / "cases"

FORMAT_VERSION    = 1
BLOCK_CYCLES      = 256
META_WORDS        = 16
UNUSED_WORD       = 0xFFFFFFFF
FIRST_TRIGGER_MIN = 2100
STREAM_CYCLES     = 40960
COMMIT_TO_OUTPUT  = model.SWITCH_CYCLES + model.CHANNEL_LATENCY
LATENCY_CYCLES    = model.SCENE_LATENCY + model.CHANNEL_LATENCY

# Allowance per APB access in core cycles. An access through the crossing is estimated
# at 8 to 10 apb_pclk periods (85 to 106 core cycles), which leaves a margin of about 1.5.
ACCESS_CYCLES = 150

FNV_OFFSET = 0x811C9DC5
FNV_PRIME  = 0x01000193


# ----------------------------------------------------------------------------
# Register access helpers
# ----------------------------------------------------------------------------

def write(address, data):
    return ApbOp(model.OP_WRITE, address, data)


def read(address, mask):
    return ApbOp(model.OP_READ, address, 0, mask)


def channel_address(channel, offset):
    return model.ADDR_CHANNEL + model.CHANNEL_STRIDE * channel + offset


def record_writes(row, record):
    word = record.encode()
    return [write(model.ADDR_TABLE + 8 * row, word & 0xFFFFFFFF),
            write(model.ADDR_TABLE + 8 * row + 4, word >> 32)]


def scene_writes(scene, records):
    accesses = []
    for k, record in enumerate(records):
        accesses += record_writes(model.RECORDS_PER_SCENE * scene + k, record)
    return accesses


def shared_low_scene_writes(scene, records):
    # Records with equal low words share one TABLE_LO write, because the staging
    # register keeps it for every following TABLE_HI write.
    accesses = []
    staged = None
    for k, record in enumerate(records):
        word = record.encode()
        row = model.RECORDS_PER_SCENE * scene + k
        if word & 0xFFFFFFFF != staged:
            staged = word & 0xFFFFFFFF
            accesses.append(write(model.ADDR_TABLE + 8 * row, staged))
        accesses.append(write(model.ADDR_TABLE + 8 * row + 4, word >> 32))
    return accesses


def antenna_writes(positions):
    accesses = []
    for output, position in enumerate(positions):
        channel, antenna = divmod(output, 2)
        offset = model.OFFSET_ANT_X1 if antenna else model.OFFSET_ANT_X0
        accesses.append(write(channel_address(channel, offset), position & 0xFFF))
    return accesses


def shift_writes(shifts):
    return [write(channel_address(channel, model.OFFSET_OUT_SHIFT),
                  shifts[2 * channel] | (shifts[2 * channel + 1] << 4))
            for channel in range(model.CHANNEL_COUNT)]


def pattern_writes(entries):
    # entries: {entry: [(gain0, phase0, gain1, phase1) for channel 0..3]}
    accesses = []
    for entry, per_channel in sorted(entries.items()):
        for channel, fields in enumerate(per_channel):
            word = model.pattern_word(*fields)
            address = channel_address(channel, model.OFFSET_PATTERN + 8 * entry)
            accesses.append(write(address, word & 0xFFFFFFFF))
            accesses.append(write(address + 4, word >> 32))
    return accesses


def unity_pattern(phases=(0, 0, 0, 0, 0, 0, 0, 0), gains=(256,) * 8):
    return [(gains[2 * channel], phases[2 * channel], gains[2 * channel + 1], phases[2 * channel + 1])
            for channel in range(model.CHANNEL_COUNT)]


def azimuth(entry, low=0):
    return model.to_signed((entry << 4) | low, 12)


def enable_triggers():
    return [write(model.ADDR_CONTROL, 1)]


def request_swap():
    return [write(model.ADDR_SWAP, 1)]


def set_scene_count(count):
    return [write(model.ADDR_SCENE_COUNT, count - 1)]


def status_read():
    return read(model.ADDR_STATUS, 0xFF)


def dropped_read():
    return read(model.ADDR_DROPPED_TRIGGERS, 0xFFFF)


# ----------------------------------------------------------------------------
# Input streams
# ----------------------------------------------------------------------------

def tone(rng, cycles, period, amplitude=1900, noise=40.0):
    start = rng.uniform(0, 2 * math.pi)
    angle = start + 2 * math.pi * np.arange(cycles) / period
    i = np.rint(amplitude * np.cos(angle) + noise * rng.standard_normal(cycles))
    q = np.rint(amplitude * np.sin(angle) + noise * rng.standard_normal(cycles))
    i = np.clip(i, -2048, 2047).astype(int)
    q = np.clip(q, -2048, 2047).astype(int)
    return [(model.join_iq(int(a), int(b)), 1, 0) for a, b in zip(i, q)]


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:

    def __init__(self, name, case_id, num, seed, stream_cycles=STREAM_CYCLES):
        self.name = name
        self.case_id = case_id
        self.num = num
        self.cycles = None
        self.rng = np.random.default_rng(seed)
        self.stimulus = tone(self.rng, stream_cycles, period=317.0)
        self.operations = []
        self.last_deadline = 0
        self.windows = [(0, 15)]
        self.probe = None
        self.follows = None
        self.reset_lead = None
        self.memories = None

    def batch(self, start, accesses):
        if start < self.last_deadline:
            raise model.ModelError(f"{self.name}: batch at {start} before deadline {self.last_deadline}")
        deadline = start + ACCESS_CYCLES * len(accesses)
        self.operations.append(ApbOp(model.OP_WAIT_UNTIL, data=start))
        self.operations += accesses
        self.operations.append(ApbOp(model.OP_DEADLINE, data=deadline))
        self.last_deadline = deadline
        return deadline

    def trigger(self, cycle, width=1):
        # A trigger is a rising edge, so pulses need a low cycle on each side
        for neighbour in (cycle - 1, cycle + width):
            if self.stimulus[neighbour][2]:
                raise model.ModelError(f"{self.name}: pulse at {cycle} touches another at {neighbour}")
        for high in range(cycle, cycle + width):
            tdata, tvalid, _ = self.stimulus[high]
            self.stimulus[high] = (tdata, tvalid, 1)

    def window(self, first, last):
        self.windows.append((first, last))

    def close(self, last):
        self.cycles = BLOCK_CYCLES * math.ceil((last + 1) / BLOCK_CYCLES)
        del self.stimulus[self.cycles:]

    def run(self):
        self.operations.append(ApbOp(model.OP_END))
        started = time.perf_counter()
        result = model.run_case(self.num, self.stimulus, self.operations,
                                reset_lead=self.reset_lead, memories=self.memories)
        self.seconds = time.perf_counter() - started

        for cycle, outputs in enumerate(result.outputs):
            if None in outputs:
                raise model.ModelError(f"{self.name}: output undefined at cycle {cycle}")
        self.result = result

        first_trigger = min((cycle for cycle, (_, _, trig) in enumerate(self.stimulus) if trig),
                            default=None)
        if self.reset_lead is None and first_trigger is not None and first_trigger < FIRST_TRIGGER_MIN:
            raise model.ModelError(f"{self.name}: trigger at {first_trigger}")
        if not self.stimulus[0][1]:
            raise model.ModelError(f"{self.name}: the first input beat must be valid")
        if self.last_deadline >= self.cycles:
            raise model.ModelError(f"{self.name}: APB list runs past the case end")

        for cycle, outcome in result.triggers:
            if outcome.startswith("accepted"):
                commit = cycle + COMMIT_TO_OUTPUT
                self.window(commit - 16, commit + 48)
        return result

    def saturation_fraction(self):
        saturated = 0
        for outputs in self.result.outputs:
            for word in outputs:
                i, q = model.split_output(word)
                saturated += (i in (model.OUTPUT_MIN, model.OUTPUT_MAX)) + (q in (model.OUTPUT_MIN, model.OUTPUT_MAX))
        return saturated / (2 * model.OUTPUT_COUNT * self.cycles)

    # ------------------------------------------------------------ files

    def expected_cycles(self):
        cycles = set()
        for first, last in self.windows:
            cycles.update(range(max(0, first), min(self.cycles - 1, last) + 1))
        return sorted(cycles)

    def signatures(self):
        lines = []
        for block in range(self.cycles // BLOCK_CYCLES):
            word = 0
            for output in range(model.OUTPUT_COUNT):
                value = FNV_OFFSET
                for cycle in range(block * BLOCK_CYCLES, (block + 1) * BLOCK_CYCLES):
                    value = ((value ^ self.result.outputs[cycle][output]) * FNV_PRIME) & 0xFFFFFFFF
                word |= value << (32 * output)
            lines.append(word)
        return lines

    def write_files(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// generated by model/gen_cases.py (case {self.name}, NUM_SCATTERERS = {self.num})"

        expected = self.expected_cycles()
        signatures = self.signatures()
        probe_cycle = self.probe if self.probe is not None else UNUSED_WORD
        probe_latency = LATENCY_CYCLES if self.probe is not None else UNUSED_WORD

        follows = self.follows.case_id if self.follows is not None else UNUSED_WORD
        meta = [FORMAT_VERSION, self.num, self.cycles, len(self.operations), len(expected),
                len(signatures), BLOCK_CYCLES, probe_cycle, probe_latency, self.case_id,
                follows, self.reset_lead or 0]
        meta += [0] * (META_WORDS - len(meta))
        names = ["FORMAT", "NUM_SCATTERERS", "CYCLES", "NOPS", "NEXP", "NSIG", "BLOCK",
                 "PROBE_CYCLE", "PROBE_LATENCY", "CASE_ID", "FOLLOWS", "RESET_LEAD"]
        meta_lines = [f"{value:08x}" + (f"  // {names[index]}" if index < len(names) else "")
                      for index, value in enumerate(meta)]
        write_lines(folder / "meta.hex", [header, "// case parameters, 32 bits a line"], meta_lines)

        input_lines = [f"{(trig << 25) | (tvalid << 24) | tdata:07x}"
                       for tdata, tvalid, trig in self.stimulus]
        write_lines(folder / "input.hex",
                    [header, "// {2'b0, chirp_trig, s_axis_iq_tvalid, s_axis_iq_tdata[23:0]} a cycle"],
                    input_lines)

        write_lines(folder / "apb.hex",
                    [header, "// {op[7:0], 7'b0, expect_err, addr[15:0], data[31:0], mask[31:0]}"],
                    [f"{operation.encode():024x}" for operation in self.operations])

        expect_lines = []
        for cycle in expected:
            word = cycle << 224
            for output, value in enumerate(self.result.outputs[cycle]):
                word |= value << (28 * output)
            expect_lines.append(f"{word:064x}")
        write_lines(folder / "expect.hex",
                    [header, "// {cycle[31:0], rx7_tdata, ..., rx0_tdata}"], expect_lines)

        write_lines(folder / "sign.hex",
                    [header, f"// rx7 .. rx0 signatures over blocks of {BLOCK_CYCLES} cycles"],
                    [f"{word:064x}" for word in signatures])

        return sum(path.stat().st_size for path in folder.iterdir())


def write_lines(path, comments, lines):
    path.write_text("\n".join(comments + lines) + "\n")


# ----------------------------------------------------------------------------
# Scene content
# ----------------------------------------------------------------------------

def random_records(rng, num, entries, delays=None, amplitude=(150, 700), doppler=20000):
    records = []
    for k in range(num):
        sign = 1 if k % 2 == 0 else -1
        records.append(Record(
            delay=int(delays[k]) if delays is not None else int(rng.integers(1, model.DELAY_MAX)),
            doppler=sign * int(rng.integers(40, doppler)),
            amplitude=int(rng.integers(*amplitude)),
            az_sine=azimuth(entries[k % len(entries)], int(rng.integers(0, 16)))))
    return records


def standard_setup(case, positions, shifts, pattern, tables):
    accesses = enable_triggers()
    if positions is not None:
        accesses += antenna_writes(positions)
    accesses += shift_writes(shifts) + pattern_writes(pattern)
    for scene, records in enumerate(tables):
        accesses += scene_writes(scene, records)
    accesses += set_scene_count(len(tables)) + request_swap()
    return case.batch(0, accesses)


POSITIONS = [0, 8, 24, 40, -72, 600, -1500, 2047]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload(num, done):
    case = Case("workload", 0, num, seed=100)
    rng = case.rng

    entries = [0x00, 0x07, 0xF4]
    pattern = {
        0x00: unity_pattern(),
        0x07: unity_pattern(phases=(0, 16, 32, 48, 64, 80, 96, 112), gains=(256, 240, 230, 220, 210, 200, 190, 180)),
        0xF4: unity_pattern(phases=(200, 180, 160, 140, 120, 100, 80, 60), gains=(300, 280, 260, 256, 250, 240, 230, 220)),
    }

    # Table 1 with scenes A and B
    delays_a = [0, model.DELAY_MAX] + [int(delay) for delay in rng.integers(1, model.DELAY_MAX, num - 2)]
    scene_a = random_records(rng, num, entries, delays_a)
    scene_b = random_records(rng, num, entries)
    shifts = [9, 8, 9, 8, 9, 8, 9, 8]
    end = standard_setup(case, POSITIONS, shifts, pattern, [scene_a, scene_b])

    # Table 1 plays while table 0 is loaded
    first = end + 100
    for step in range(6):
        case.trigger(first + 1200 * step)

    scene_c = random_records(rng, num, entries, amplitude=(300, 900), doppler=90000)
    probe_scene = [Record(delay=0, doppler=0, amplitude=900, az_sine=azimuth(0x00))]
    probe_scene += [Record(delay=int(rng.integers(0, model.DELAY_MAX)), doppler=1000, amplitude=500,
                           az_sine=azimuth(0x07), enable=False) for _ in range(num - 1)]
    load = scene_writes(0, scene_c) + scene_writes(1, probe_scene) + set_scene_count(2)
    end = case.batch(first + 300, load)

    # Swap to table 0, then the probe scene
    end = case.batch(max(end, first + 5 * 1200 + 300), request_swap())
    second = end + 100
    case.trigger(second)
    case.trigger(second + 1200)

    # Latency probe: constant input, then a half-turn step
    probe = second + 1200 + model.SWITCH_CYCLES + 400
    for cycle in range(probe - 128, probe + 100):
        value = model.join_iq(1500, 0) if cycle < probe else model.join_iq(-1500, 0)
        case.stimulus[cycle] = (value, 1, 0)
    case.probe = probe
    case.window(probe + LATENCY_CYCLES - 8, probe + LATENCY_CYCLES + 8)

    third = second + 2400
    case.trigger(third)
    end = case.batch(third + 400, [status_read(), dropped_read()])
    case.close(max(end, third + COMMIT_TO_OUTPUT + 600))
    return case


def case_near_delays(num, done):
    case = Case("near_delays", 1, num, seed=101)
    rng = case.rng
    first_memory = math.ceil(num / 2)

    pattern = {0x00: unity_pattern(phases=(0, 20, 40, 60, 80, 100, 120, 140)),
               0x03: unity_pattern(phases=(10, 30, 50, 70, 90, 110, 130, 150))}
    entries = [0x00, 0x03]

    # Far delays, then 0, 1, 2 on taps 0 to 2 (delay memory 0) and 3, 4, 5 on the first taps of memory 1
    far = random_records(rng, num, entries, delays=[1900, 1700, 1500] + [1000 + 50 * k for k in range(num - 3)])
    near = random_records(rng, num, entries, delays=[0, 1, 2] + [1800 - 100 * k for k in range(num - 3)])
    for k, delay in zip(range(first_memory, num), (3, 4, 5)):
        near[k].delay = delay
    back = random_records(rng, num, entries, delays=[model.DELAY_MAX, 5, 1000] + [7 * k for k in range(num - 3)])
    shifts = [8] * 8
    end = standard_setup(case, None, shifts, pattern, [far, near, back])

    first = end + 100
    for step in range(4):
        commit = first + 700 * step + COMMIT_TO_OUTPUT
        case.trigger(first + 700 * step)
        case.window(commit, commit + 300)
    case.close(first + 2100 + COMMIT_TO_OUTPUT + 2000)
    return case


def case_max_delay(num, done):
    case = Case("max_delay", 2, num, seed=102)
    rng = case.rng

    pattern = {0x00: unity_pattern(phases=(0, 32, 64, 96, 128, 160, 192, 224))}
    delays = [model.DELAY_MAX, 2047, 1985, 0] + [1970 + k for k in range(num - 4)]
    legal = random_records(rng, num, [0x00], delays=[model.DELAY_MAX - k for k in range(num)])
    clamped = random_records(rng, num, [0x00], delays=delays)
    shifts = [8] * 8
    end = standard_setup(case, POSITIONS, shifts, pattern, [legal, clamped])

    # Clamp flag stays clear for the legal scene, is set by the clamped one and cleared by W1C
    first = end + 100
    case.trigger(first)
    case.batch(first + 300, [status_read()])
    case.trigger(first + 600)
    end = case.batch(first + 900, [status_read(), write(model.ADDR_STATUS, 1), status_read()])
    last = end + 50
    case.trigger(last)
    end = case.batch(last + 350, [status_read()])
    for trigger in (first, first + 600, last):
        case.window(trigger + COMMIT_TO_OUTPUT - 16, trigger + COMMIT_TO_OUTPUT + 200)
    case.close(max(end, last + COMMIT_TO_OUTPUT + 2100))
    return case


def case_scene_count_swap(num, done):
    case = Case("scene_count_swap", 3, num, seed=103)
    rng = case.rng

    pattern = {0x10: unity_pattern(phases=(5, 15, 25, 35, 45, 55, 65, 75), gains=(200,) * 8)}
    one_scene = random_records(rng, num, [0x10])
    shifts = [8] * 8
    end = standard_setup(case, None, shifts, pattern, [one_scene])

    # One-scene table plays, with triggers dropped inside its window. The pulses one cycle
    # after and one before the end of the window are placed at +2 and +255, because a
    # trigger needs a low cycle before it.
    first = end + 100
    for offset in (0, 2, model.SWITCH_CYCLES - 1, model.SWITCH_CYCLES + 1, 600):
        case.trigger(first + offset)

    # Twelve scenes with one delay and Doppler each, so each scene needs one TABLE_LO
    load = []
    for scene in range(12):
        records = [Record(delay=150 * scene + 7, doppler=(scene - 6) * 997,
                          amplitude=(8 * (k + 1) + 40 * scene) & ~7 | 5,
                          az_sine=azimuth(0x10, (scene + k) % 16),
                          enable=(k + scene) % 5 != 0)
                   for k in range(num)]
        load += shared_low_scene_writes(scene, records)
    load += set_scene_count(12)
    end = case.batch(first + 1, load)

    end = case.batch(end, [dropped_read(), write(model.ADDR_DROPPED_TRIGGERS, 0), dropped_read()] + request_swap())

    # Swap to scene 0, step through scenes 1 to 11 and wrap to 0
    trigger = end + 100
    for step in range(13):
        case.trigger(trigger)
        if step in (0, 1, 11, 12):
            case.batch(trigger + 280, [status_read()])
            trigger += 150
        trigger += 300
    end = case.batch(trigger, [dropped_read(), read(model.ADDR_SWAP, 0x1)])
    case.close(end + 200)
    return case


def case_amplitude_gain(num, done):
    case = Case("amplitude_gain", 4, num, seed=104)

    pattern = {0x20: unity_pattern(gains=(511, 256, 511, 256, 300, 255, 1, 0)),
               0x30: unity_pattern(phases=(64,) * 8, gains=(511, 511, 256, 256, 128, 300, 400, 511))}
    records = [Record(delay=3, doppler=0, amplitude=1023, az_sine=azimuth(0x20)),
               Record(delay=40, doppler=5000, amplitude=600, az_sine=azimuth(0x30))]
    records += [Record(delay=100 + k, doppler=0, amplitude=1023, az_sine=azimuth(0x20), enable=False)
                for k in range(num - 2)]
    swapped = [Record(delay=3, doppler=0, amplitude=1023, az_sine=azimuth(0x30)),
               Record(delay=40, doppler=-5000, amplitude=1023, az_sine=azimuth(0x20))]
    swapped += [Record(delay=10 * k, doppler=0, amplitude=1023, az_sine=azimuth(0x30), enable=False)
                for k in range(num - 2)]
    shifts = [8] * 8
    end = standard_setup(case, None, shifts, pattern, [records, swapped])

    first = end + 100
    for trigger in (first, first + 800):
        case.trigger(trigger)
        case.window(trigger + COMMIT_TO_OUTPUT, trigger + COMMIT_TO_OUTPUT + 300)
    case.close(first + 800 + COMMIT_TO_OUTPUT + 600)
    return case


def case_input_gaps(num, done):
    case = Case("input_gaps", 5, num, seed=105)
    rng = case.rng

    pattern = {0x00: unity_pattern(phases=(0, 40, 80, 120, 160, 200, 240, 24))}
    delays = [0, 1, 50, 300, 1000] + [2 * k for k in range(num - 5)]
    records = random_records(rng, num, [0x00], delays=delays, doppler=300)
    shifts = [8] * 8
    end = standard_setup(case, None, shifts, pattern, [records])

    # Gaps of 1 to 100 cycles with tdata still toggling, one across the second commit
    first = end + 100
    case.trigger(first)
    case.trigger(first + 300)
    for cycle in range(first + 300 + model.SWITCH_CYCLES - 20, first + 300 + model.SWITCH_CYCLES + 20):
        case.stimulus[cycle] = (int(rng.integers(0, 1 << 24)), 0, 0)
    start = first + 700
    for length in (1, 2, 3, 8, 17, 100, 1):
        for cycle in range(start, start + length):
            case.stimulus[cycle] = (int(rng.integers(0, 1 << 24)), 0, 0)
        for delay in (0, 50, 300, 1000):
            case.window(start + LATENCY_CYCLES + delay - 2, start + length + LATENCY_CYCLES + delay + 2)
        start += length + 97
    case.close(start + 1100)
    return case


def case_disabled_records(num, done):
    case = Case("disabled_records", 6, num, seed=106)
    rng = case.rng

    pattern = {0x00: unity_pattern(phases=(0, 9, 18, 27, 36, 45, 54, 63)),
               0x08: unity_pattern(phases=(100, 90, 80, 70, 60, 50, 40, 30))}
    entries = [0x00, 0x08]
    all_on = random_records(rng, num, entries)
    some_off = random_records(rng, num, entries)
    for k in range(0, num, 2):
        some_off[k].enable = False
    all_off = random_records(rng, num, entries, amplitude=(900, 1023))
    for record in all_off:
        record.enable = False
    shifts = [8] * 8
    end = standard_setup(case, None, shifts, pattern, [all_on, some_off, all_off])

    first = end + 100
    for step in range(4):
        trigger = first + 700 * step
        case.trigger(trigger)
        case.window(trigger + COMMIT_TO_OUTPUT - 16, trigger + COMMIT_TO_OUTPUT + 200)
    case.close(first + 2100 + COMMIT_TO_OUTPUT + 400)
    return case


def case_saturation(num, done):
    case = Case("saturation", 7, num, seed=107)

    pattern = {0x00: unity_pattern(gains=(511,) * 8)}
    aligned = [Record(delay=20, doppler=0, amplitude=1023, az_sine=azimuth(0x00)) for _ in range(num)]
    shifts = [0, 0, 1, 4, 9, 12, 14, 15]
    end = standard_setup(case, None, shifts, pattern, [aligned])

    first = end + 100
    case.trigger(first)
    case.window(first + COMMIT_TO_OUTPUT - 16, first + COMMIT_TO_OUTPUT + 700)
    case.close(first + COMMIT_TO_OUTPUT + 700)
    return case


def case_registers(num, done):
    case = Case("registers", 8, num, seed=108)

    # Reset values
    accesses = [read(model.ADDR_ID, 0xFFFFFFFF), read(model.ADDR_CONTROL, 0x1), read(model.ADDR_SWAP, 0x1),
                read(model.ADDR_SCENE_COUNT, 0xF), read(model.ADDR_STATUS, 0xF7),
                read(model.ADDR_DROPPED_TRIGGERS, 0xFFFF)]
    for channel in (0, 3):
        accesses += [read(channel_address(channel, offset), 0xFFF)
                     for offset in (model.OFFSET_ANT_X0, model.OFFSET_ANT_X1,
                                    model.OFFSET_ANT_Y0, model.OFFSET_ANT_Y1)]
        accesses.append(read(channel_address(channel, model.OFFSET_OUT_SHIFT), 0xFF))
    end = case.batch(0, accesses)

    # Unmapped addresses and the read-only ID
    unmapped = [0x0018, 0x0100, 0x1800, 0x3FFC, 0x4014, 0x57FC, 0x8000, 0xFFFC]
    accesses = [read(address, 0xFFFFFFFF) for address in unmapped]
    accesses += [write(address, 0xFFFFFFFF) for address in unmapped[::2]]
    accesses += [write(model.ADDR_ID, 0), read(model.ADDR_ID, 0xFFFFFFFF)]
    end = case.batch(end, accesses)

    # Channel registers and the pattern staging rule
    pattern = channel_address(2, model.OFFSET_PATTERN + 8 * 0x55)
    accesses = [write(channel_address(1, model.OFFSET_ANT_X0), 0x800),
                write(channel_address(2, model.OFFSET_ANT_X1), 0x7FF),
                write(channel_address(3, model.OFFSET_ANT_Y0), 0xABC),
                write(channel_address(0, model.OFFSET_OUT_SHIFT), 0xF1),
                read(channel_address(1, model.OFFSET_ANT_X0), 0xFFF),
                read(channel_address(2, model.OFFSET_ANT_X1), 0xFFF),
                read(channel_address(3, model.OFFSET_ANT_Y0), 0xFFF),
                read(channel_address(0, model.OFFSET_OUT_SHIFT), 0xFF),
                write(pattern, 0x12345678),
                write(pattern + 8, 0x0BADCAFE),
                write(pattern + 4, 0x3),
                read(pattern, 0xFFFFFFFF),
                read(pattern + 4, 0x3),
                write(channel_address(0, model.OFFSET_OUT_SHIFT), 0x00)]
    end = case.batch(end, accesses)

    # Scene table staging, read-back of the shadow table, scene count
    records = [Record(delay=5, doppler=-3, amplitude=777, az_sine=azimuth(0x00, 3))]
    records += [Record(delay=5, doppler=-3, amplitude=777, az_sine=azimuth(0x00, k), enable=False)
                for k in range(1, num)]
    accesses = shared_low_scene_writes(0, records)
    accesses += [read(model.ADDR_TABLE, 0xFFFFFFFF), read(model.ADDR_TABLE + 4, 0xFFFFFFFF),
                 read(model.ADDR_TABLE + 12, 0xFFFFFFFF)]
    accesses += pattern_writes({0x00: unity_pattern()})
    accesses += [write(model.ADDR_SCENE_COUNT, 0x3), read(model.ADDR_SCENE_COUNT, 0xF),
                 write(model.ADDR_SCENE_COUNT, 0x0), write(model.ADDR_CONTROL, 1),
                 read(model.ADDR_CONTROL, 0x1)]
    end = case.batch(end, accesses)

    # Trigger with no valid table and nothing pending is dropped
    dropped_at = max(end + 50, FIRST_TRIGGER_MIN)
    case.trigger(dropped_at)
    end = case.batch(dropped_at + 300, [dropped_read(), read(model.ADDR_STATUS, 0xFF)])

    # Refused writes while a swap is pending, and a trigger ignored while disabled
    accesses = request_swap() + [read(model.ADDR_SWAP, 0x1)]
    accesses += [write(model.ADDR_TABLE + 8, 0), write(model.ADDR_TABLE + 12, 0),
                 write(model.ADDR_SCENE_COUNT, 5), read(model.ADDR_SCENE_COUNT, 0xF),
                 write(model.ADDR_CONTROL, 0)]
    end = case.batch(end + 50, accesses)
    case.trigger(end + 50)
    end = case.batch(end + 100, [read(model.ADDR_SWAP, 0x1), read(model.ADDR_STATUS, 0xFF),
                                 write(model.ADDR_CONTROL, 1)])

    # Accepted swap, then the counter clear and the new shadow table
    accepted = end + 50
    case.trigger(accepted)
    end = case.batch(accepted + 300, [read(model.ADDR_SWAP, 0x1), read(model.ADDR_STATUS, 0xFF),
                                      dropped_read(), write(model.ADDR_DROPPED_TRIGGERS, 0x1234), dropped_read(),
                                      read(model.ADDR_SCENE_COUNT, 0xF)])
    case.window(accepted + COMMIT_TO_OUTPUT, accepted + COMMIT_TO_OUTPUT + 100)
    case.close(end + 100)
    return case


def case_reset_replay(num, done):
    # Runs after disabled_records and a core reset in mid-traffic. Its scene tables and
    # pattern tables keep their content, so only the registers are written again.
    case = Case("reset_replay", 9, num, seed=109)
    case.follows = done["disabled_records"]
    case.memories = case.follows.result.memories
    case.reset_lead = 200

    # Early triggers are dropped because the memory is not yet filled, although a swap is pending
    end = case.batch(0, enable_triggers() + set_scene_count(3) + request_swap())
    for trigger in (end + 50, end + 450):
        case.trigger(trigger)
    end = case.batch(end + 750, [dropped_read(), read(model.ADDR_STATUS, 0xFF), read(model.ADDR_SWAP, 0x1)])

    shifts = [9, 8, 9, 8, 9, 8, 9, 8]
    end = case.batch(end, antenna_writes(POSITIONS) + shift_writes(shifts))

    first = max(end + 50, FIRST_TRIGGER_MIN)
    for step in range(3):
        trigger = first + 700 * step
        case.trigger(trigger)
        case.window(trigger + COMMIT_TO_OUTPUT - 16, trigger + COMMIT_TO_OUTPUT + 200)
    end = case.batch(first + 2100, [dropped_read(), read(model.ADDR_STATUS, 0xFF)])
    case.close(end + 2000)
    return case


def memory_taps(num):
    first_memory = math.ceil(num / 2)
    return [list(range(first_memory)), list(range(first_memory, num))]


def case_prefetch_wrap(num, done):
    # The far tap of each memory reads, inside the switch window, the address that holds the
    # near taps' awaited words 256 words before they are written.
    case = Case("prefetch_wrap", 10, num, seed=110)
    rng = case.rng

    pattern = {0x00: unity_pattern(phases=(0, 20, 40, 60, 80, 100, 120, 140)),
               0x03: unity_pattern(phases=(10, 30, 50, 70, 90, 110, 130, 150))}
    entries = [0x00, 0x03]

    far = [[1900, 1930, 1960, model.DELAY_MAX], [model.DELAY_MAX, 1900, 1950, 1910]]
    near = [[0, 1, 2, 3, 4, 5, 6, 7, 8, 0, 8, 4], [8, 0, 3, 1, 0, 6, 2, 5, 0, 7, 4, 0]]
    scenes = []
    for scene in range(4):
        delays = [0] * num
        for memory, taps in enumerate(memory_taps(num)):
            delays[taps[0]] = far[memory][scene]
            for index, k in enumerate(taps[1:]):
                delays[k] = near[memory][(3 * scene + index) % len(near[memory])]
        scenes.append(random_records(rng, num, entries, delays=delays))
    shifts = [8] * 8
    end = standard_setup(case, POSITIONS, shifts, pattern, scenes)

    # Sixteen switches, two at each trigger phase within the slot frame
    first = end + 100
    for step in range(16):
        trigger = first + 304 * step + (3 * step) % 8
        case.trigger(trigger)
        case.window(trigger + COMMIT_TO_OUTPUT, trigger + COMMIT_TO_OUTPUT + 290)
    end = case.batch(first + 304 * 16, [dropped_read(), status_read()])
    case.close(end + 100)
    return case


def case_prefetch_late(num, done):
    # Every tap gets a delay from 220 to 251, so that its awaited words are written between
    # the trigger and the tap's own record. The late taps of each memory cover the whole band.
    case = Case("prefetch_late", 11, num, seed=111, stream_cycles=65536)
    rng = case.rng

    pattern = {0x00: unity_pattern(phases=(0, 20, 40, 60, 80, 100, 120, 140))}
    scenes = []
    for scene in range(16):
        delays = [0] * num
        for memory, taps in enumerate(memory_taps(num)):
            for index, k in enumerate(taps):
                late = index >= len(taps) - 2
                offset = 2 * scene + index % 2 + 16 * memory + (0 if late else 8)
                delays[k] = 220 + offset % 32
        scenes.append(random_records(rng, num, [0x00], delays=delays))
    shifts = [8] * 8
    end = standard_setup(case, POSITIONS, shifts, pattern, scenes)

    # Two passes over the table, the second at phases four cycles away from the first
    first = end + 100
    for step in range(32):
        case.trigger(first + 304 * step + (3 * step + 4 * (step // 16)) % 8)
    end = case.batch(first + 304 * 32, [dropped_read(), status_read()])
    case.close(end + 100)
    return case


def case_long_triggers(num, done):
    # Wide chirp pulses step one scene each. Pulses are separated by one low cycle where the
    # minimum low time is tested, and a one-cycle pulse tests the minimum high time.
    case = Case("long_triggers", 12, num, seed=112)
    rng = case.rng

    pattern = {0x00: unity_pattern(phases=(0, 20, 40, 60, 80, 100, 120, 140))}
    scenes = [random_records(rng, num, [0x00]) for _ in range(4)]
    shifts = [8] * 8
    end = standard_setup(case, POSITIONS, shifts, pattern, scenes)

    # Two 1,063-cycle pulses one low cycle apart, two scene steps
    wide = 1063
    first = end + 100
    case.trigger(first, wide)
    second = first + wide + 1
    case.trigger(second, wide)
    case.batch(second + 300, [status_read(), dropped_read()])

    # A short pulse, then a wide one that rises inside its window and outlasts it
    third = second + wide + 400
    case.trigger(third, 40)
    case.trigger(third + 41, wide)
    end = case.batch(third + 41 + wide + 50, [status_read(), dropped_read()])

    # One-cycle pulses: accepted, dropped two cycles later, accepted just after the window
    fifth = end + 100
    case.trigger(fifth)
    case.trigger(fifth + 2)
    case.trigger(fifth + model.SWITCH_CYCLES + 1)
    end = case.batch(fifth + model.SWITCH_CYCLES + 300, [status_read(), dropped_read()])
    case.close(end + 100)
    return case


PREREQUISITES = {"reset_replay": "disabled_records"}


CASES = [case_workload, case_near_delays, case_max_delay, case_scene_count_swap, case_amplitude_gain,
         case_input_gaps, case_disabled_records, case_saturation, case_registers, case_reset_replay,
         case_prefetch_wrap, case_prefetch_late, case_long_triggers]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write tests/cases from the core model")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--num", type=int, help="scatterer count (default: from rtl/rte_pkg.sv)")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="output folder")
    arguments = parser.parse_args()

    num = arguments.num or model.read_num_scatterers()
    started = time.perf_counter()
    total = 0
    done = {}
    print(f"{'case':18s} {'cycles':>7s} {'ops':>5s} {'expect':>7s} {'bytes':>9s} {'saturated':>9s} {'model s':>7s}")
    for builder in CASES:
        name = builder.__name__[len("case_"):]
        if arguments.cases and name not in arguments.cases and not any(
                name == PREREQUISITES.get(wanted) for wanted in arguments.cases):
            continue
        case = builder(num, done)
        case.run()
        done[case.name] = case
        size = case.write_files(arguments.out / case.name)
        total += size
        print(f"{case.name:18s} {case.cycles:7d} {len(case.operations):5d} {len(case.expected_cycles()):7d} "
              f"{size:9d} {100 * case.saturation_fraction():8.2f}% {case.seconds:7.1f}")
    print(f"total {total} bytes in {time.perf_counter() - started:.1f} s, NUM_SCATTERERS = {num}")


if __name__ == "__main__":
    try:
        main()
    except model.ModelError as error:
        sys.exit(f"model error: {error}")

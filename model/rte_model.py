#!/usr/bin/env python3
# ============================================================================
# rte_model.py
# Bit-exact cycle model of the echo-synthesis core
# ============================================================================

import argparse
import math
import re
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

REPOSITORY = Path(__file__).resolve().parent.parent

DELAY_MAX         = 1984
SWITCH_CYCLES     = 256
FILL_SAMPLES      = 2048
SCENE_LATENCY     = 25
CHANNEL_LATENCY   = 11
OUTPUT_COUNT      = 8
CHANNEL_COUNT     = 4
RECORDS_PER_SCENE = 16
TABLE_DEPTH       = 256
PATTERN_DEPTH     = 256
ACCUMULATOR_MASK  = (1 << 24) - 1
AMPLITUDE_MAX     = 1023
OUTPUT_MAX        = 8191
OUTPUT_MIN        = -8192
DEVICE_CODE       = 0x5254
REVISION          = 0x01
DROPPED_MAX       = 0xFFFF

CORDIC_ANGLES = (512, 302, 160, 81, 41, 20, 10, 5, 3)

# Register addresses
ADDR_ID               = 0x0000
ADDR_CONTROL          = 0x0004
ADDR_SWAP             = 0x0008
ADDR_SCENE_COUNT      = 0x000C
ADDR_STATUS           = 0x0010
ADDR_DROPPED_TRIGGERS = 0x0014
ADDR_TABLE            = 0x1000
ADDR_CHANNEL          = 0x4000
CHANNEL_STRIDE        = 0x1000
OFFSET_ANT_X0         = 0x000
OFFSET_ANT_X1         = 0x004
OFFSET_ANT_Y0         = 0x008
OFFSET_ANT_Y1         = 0x00C
OFFSET_OUT_SHIFT      = 0x010
OFFSET_PATTERN        = 0x800


def read_num_scatterers(package=REPOSITORY / "rtl" / "rte_pkg.sv"):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+NUM_SCATTERERS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"NUM_SCATTERERS not found in {package}")
    return int(match.group(1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Input conversion
# ----------------------------------------------------------------------------

def cordic_phase(i, q):
    if i >= 0:
        x, y, z = i, q, 0
    elif q >= 0:
        x, y, z = q, -i, 1024
    else:
        x, y, z = -q, i, 3072

    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        z %= 4096
        assert -16384 <= x < 16384 and -16384 <= y < 16384

    return ((z + 8) >> 4) % 256


def split_iq(tdata):
    return to_signed(tdata, 12), to_signed(tdata >> 12, 12)


def join_iq(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


# ----------------------------------------------------------------------------
# Channel arithmetic
# ----------------------------------------------------------------------------

QUARTER_WAVE = tuple(math.floor(511 * math.sin(math.pi * i / 128) + 0.5) for i in range(65))


def sin10(phase):
    quadrant = (phase >> 6) & 3
    index = phase & 63
    if quadrant == 0:
        return QUARTER_WAVE[index]
    if quadrant == 1:
        return QUARTER_WAVE[64 - index]
    if quadrant == 2:
        return -QUARTER_WAVE[index]
    return -QUARTER_WAVE[64 - index]


def cos10(phase):
    return sin10((phase + 64) % 256)


SINE_TABLE   = np.array([sin10(phase) for phase in range(256)], dtype=np.int64)
COSINE_TABLE = np.array([cos10(phase) for phase in range(256)], dtype=np.int64)


def pattern_fields(word, antenna):
    if antenna == 0:
        return word & 0x1FF, (word >> 9) & 0xFF
    return (word >> 17) & 0x1FF, (word >> 26) & 0xFF


def pattern_word(gain0, phase0, gain1, phase1):
    return (gain0 & 0x1FF) | ((phase0 & 0xFF) << 9) | ((gain1 & 0x1FF) << 17) | ((phase1 & 0xFF) << 26)


def steering_phase(position, az_sine, pattern_phase):
    product = to_signed(position, 12) * to_signed(az_sine, 12)
    return ((product >> 7) + pattern_phase) % 256


def effective_amplitude(amplitude, gain):
    return min(AMPLITUDE_MAX, (amplitude * gain) >> 8)


def scale_output(total, shift):
    if shift == 0:
        scaled = total
    else:
        scaled = (total + (1 << (shift - 1))) >> shift
    return max(OUTPUT_MIN, min(OUTPUT_MAX, scaled))


def output_word(i, q):
    return ((q & 0x3FFF) << 14) | (i & 0x3FFF)


def split_output(word):
    return to_signed(word, 14), to_signed(word >> 14, 14)


# ----------------------------------------------------------------------------
# Scene records
# ----------------------------------------------------------------------------

@dataclass
class Record:
    delay: int = 0
    doppler: int = 0
    amplitude: int = 0
    az_sine: int = 0
    el_sine: int = 0
    enable: bool = True

    def encode(self):
        return ((self.delay & 0x7FF)
                | ((self.doppler & 0x3FFFF) << 11)
                | ((self.amplitude & 0x3FF) << 29)
                | ((self.az_sine & 0xFFF) << 39)
                | ((self.el_sine & 0xFFF) << 51)
                | (int(self.enable) << 63))

    @staticmethod
    def decode(word):
        return Record(delay=word & 0x7FF,
                      doppler=to_signed(word >> 11, 18),
                      amplitude=(word >> 29) & 0x3FF,
                      az_sine=to_signed(word >> 39, 12),
                      el_sine=to_signed(word >> 51, 12),
                      enable=bool(word >> 63))


# ----------------------------------------------------------------------------
# Core model
# ----------------------------------------------------------------------------

class ModelError(Exception):
    pass


class CoreModel:
    """Case cycle c is core_clk edge origin_edge + c. The core left reset before cycle 0."""

    def __init__(self, num_scatterers, origin_edge=0, reset_lead=None, memories=None):
        self.num = num_scatterers
        self.origin_edge = origin_edge
        self.reset_lead = reset_lead
        self.cycle = 0

        # scene registers
        self.trig_enable = 0
        self.swap_pending = False
        self.scene_count = [0, 0]
        self.active_table = 0
        self.table_valid = False
        self.delay_clamped = False
        self.dropped = 0
        self.scene = 0
        self.tables = [[None] * TABLE_DEPTH for _ in range(2)]
        self.table_staging = 0

        # channel registers
        self.ant_x = [0] * OUTPUT_COUNT
        self.ant_y = [0] * OUTPUT_COUNT
        self.out_shift = [0] * OUTPUT_COUNT
        self.pattern = [[None] * PATTERN_DEPTH for _ in range(CHANNEL_COUNT)]
        self.pattern_staging = [0] * CHANNEL_COUNT

        # Scene and pattern tables keep their content through a core reset
        if memories is not None:
            self.tables = [list(table) for table in memories[0]]
            self.pattern = [list(table) for table in memories[1]]

        # Output shift written at an unknown cycle: old value and last uncertain cycle
        self.shift_previous = [0] * OUTPUT_COUNT
        self.shift_uncertain_until = [-1] * OUTPUT_COUNT
        self.shift_written = set()

        # switch sequencer
        self.window_end = None
        self.pending_commit = None
        self.triggers = []

        # chirp_trig is low before cycle 0, so a level at cycle 0 is an edge
        self.trigger_level = 0

        # taps
        self.delay = [0] * self.num
        self.increment = [0] * self.num
        self.accumulator = [0] * self.num
        self.steer = np.zeros((self.num, OUTPUT_COUNT), dtype=np.int64)
        self.amp = np.zeros((self.num, OUTPUT_COUNT), dtype=np.int64)

        # held phase history, None before the case
        self.phases = []
        self.held_phase = None

        # bus beats in flight through repeater and channel pipeline
        zero_beat = (np.zeros(self.num, dtype=np.int64), np.ones(self.num, dtype=bool),
                     self.steer, self.amp)
        self.channel_pipe = deque([zero_beat] * CHANNEL_LATENCY)

    # ---------------------------------------------------------------- helpers

    def edge(self):
        return self.origin_edge + self.cycle

    def filled(self):
        # The fill count starts at an unknown edge between the reset release and cycle 0.
        # With reset_lead (edges from the release to cycle 0) the early cycles are known too.
        if self.cycle >= FILL_SAMPLES:
            return True
        if self.reset_lead is not None and self.cycle + self.reset_lead + 8 < FILL_SAMPLES:
            return False
        return None

    def shadow_table(self):
        return 1 - self.active_table

    def status_word(self):
        filled = self.filled()
        value = (int(self.delay_clamped)
                 | (int(self.table_valid) << 1)
                 | (self.active_table << 2)
                 | (int(bool(filled)) << 3)
                 | ((self.scene & 15) << 4))
        known = 0xFFFFFFFF if filled is not None else 0xFFFFFFF7
        return value, known

    # ---------------------------------------------------------------- APB

    def apb_write(self, address, data):
        """Returns True when the access ends with PSLVERR."""
        address &= 0xFFFC
        data &= 0xFFFFFFFF

        if address == ADDR_ID:
            return False
        if address < 0x0100:
            return self._write_scene_register(address, data)
        if ADDR_TABLE <= address < ADDR_TABLE + 0x800:
            if self.swap_pending:
                return True
            row = (address - ADDR_TABLE) >> 3
            if address & 4:
                self.tables[self.shadow_table()][row] = (data << 32) | self.table_staging
            else:
                self.table_staging = data
            return False
        if ADDR_CHANNEL <= address < ADDR_CHANNEL + CHANNEL_COUNT * CHANNEL_STRIDE:
            channel = (address >> 12) & 3
            return self._write_channel_register(channel, address & 0xFFF, data)
        return True

    def _write_scene_register(self, address, data):
        if address == ADDR_CONTROL:
            self.trig_enable = data & 1
        elif address == ADDR_SWAP:
            if data & 1:
                self.swap_pending = True
        elif address == ADDR_SCENE_COUNT:
            if self.swap_pending:
                return True
            self.scene_count[self.shadow_table()] = data & 15
        elif address == ADDR_STATUS:
            if data & 1:
                self.delay_clamped = False
        elif address == ADDR_DROPPED_TRIGGERS:
            self.dropped = 0
        else:
            return True
        return False

    def _write_channel_register(self, channel, offset, data):
        first = 2 * channel
        if offset == OFFSET_ANT_X0:
            self.ant_x[first] = to_signed(data, 12)
        elif offset == OFFSET_ANT_X1:
            self.ant_x[first + 1] = to_signed(data, 12)
        elif offset == OFFSET_ANT_Y0:
            self.ant_y[first] = to_signed(data, 12)
        elif offset == OFFSET_ANT_Y1:
            self.ant_y[first + 1] = to_signed(data, 12)
        elif offset == OFFSET_OUT_SHIFT:
            for antenna, value in ((first, data & 15), (first + 1, (data >> 4) & 15)):
                if antenna not in self.shift_written:
                    self.shift_previous[antenna] = self.out_shift[antenna]
                    self.shift_written.add(antenna)
                self.out_shift[antenna] = value
        elif offset >= OFFSET_PATTERN:
            entry = (offset - OFFSET_PATTERN) >> 3
            if offset & 4:
                self.pattern[channel][entry] = ((data & 3) << 32) | self.pattern_staging[channel]
            else:
                self.pattern_staging[channel] = data
        else:
            return True
        return False

    def apb_read(self, address):
        """Returns (PSLVERR, PRDATA, mask of the PRDATA bits that are known)."""
        address &= 0xFFFC
        if address == ADDR_ID:
            return False, (DEVICE_CODE << 16) | (REVISION << 8) | self.num, 0xFFFFFFFF
        if address < 0x0100:
            if address == ADDR_CONTROL:
                return False, self.trig_enable, 0x1
            if address == ADDR_SWAP:
                return False, int(self.swap_pending), 0x1
            if address == ADDR_SCENE_COUNT:
                return False, self.scene_count[self.shadow_table()], 0xF
            if address == ADDR_STATUS:
                value, known = self.status_word()
                return False, value, known & 0xFF
            if address == ADDR_DROPPED_TRIGGERS:
                return False, self.dropped, 0xFFFF
            return True, 0, 0
        if ADDR_TABLE <= address < ADDR_TABLE + 0x800:
            word = self.tables[self.shadow_table()][(address - ADDR_TABLE) >> 3]
            if word is None:
                return False, 0, 0
            return False, (word >> 32 if address & 4 else word) & 0xFFFFFFFF, 0xFFFFFFFF
        if ADDR_CHANNEL <= address < ADDR_CHANNEL + CHANNEL_COUNT * CHANNEL_STRIDE:
            channel = (address >> 12) & 3
            offset = address & 0xFFF
            first = 2 * channel
            registers = {OFFSET_ANT_X0: self.ant_x[first], OFFSET_ANT_X1: self.ant_x[first + 1],
                         OFFSET_ANT_Y0: self.ant_y[first], OFFSET_ANT_Y1: self.ant_y[first + 1]}
            if offset in registers:
                return False, registers[offset] & 0xFFF, 0xFFF
            if offset == OFFSET_OUT_SHIFT:
                return False, self.out_shift[first] | (self.out_shift[first + 1] << 4), 0xFF
            if offset >= OFFSET_PATTERN:
                word = self.pattern[channel][(offset - OFFSET_PATTERN) >> 3]
                if word is None:
                    return False, 0, 0
                if offset & 4:
                    return False, word >> 32, 0x3
                return False, word & 0xFFFFFFFF, 0xFFFFFFFF
            return True, 0, 0
        return True, 0, 0

    def mark_shift_uncertain(self, until_cycle):
        for antenna in self.shift_written:
            self.shift_uncertain_until[antenna] = until_cycle
        self.shift_written.clear()

    # ---------------------------------------------------------------- scene switch

    def _trigger(self):
        # Priority order of the trigger rules
        cycle = self.cycle
        if not self.trig_enable:
            self.triggers.append((cycle, "ignored"))
            return
        filled = self.filled()
        if filled is None:
            raise ModelError(f"trigger at cycle {cycle} (edge {self.edge()}) too near the end of the memory fill")
        if not filled:
            self._drop("not filled")
            return
        if self.window_end is not None and cycle <= self.window_end:
            self._drop("window")
            return
        if not self.table_valid and not self.swap_pending:
            self._drop("no table")
            return

        if self.swap_pending:
            self.active_table = self.shadow_table()
            self.scene = 0
            self.swap_pending = False
            self.table_valid = True
            self.triggers.append((cycle, "accepted swap"))
        else:
            self.scene = (self.scene + 1) % (self.scene_count[self.active_table] + 1)
            self.triggers.append((cycle, "accepted"))
        self.window_end = cycle + SWITCH_CYCLES

        # Sequencer reads and steering pass
        delays = []
        increments = []
        steer = np.zeros((self.num, OUTPUT_COUNT), dtype=np.int64)
        amp = np.zeros((self.num, OUTPUT_COUNT), dtype=np.int64)
        for k in range(self.num):
            row = RECORDS_PER_SCENE * self.scene + k
            word = self.tables[self.active_table][row]
            if word is None:
                raise ModelError(f"edge {self.edge()}: record {row} of table {self.active_table} never written")
            record = Record.decode(word)
            delay = record.delay
            if delay > DELAY_MAX:
                delay = DELAY_MAX
                self.delay_clamped = True
            delays.append(delay)
            increments.append(record.doppler)
            bus_amplitude = record.amplitude if record.enable else 0
            entry = (record.az_sine >> 4) & 0xFF
            for output in range(OUTPUT_COUNT):
                channel, antenna = divmod(output, 2)
                word = self.pattern[channel][entry]
                if word is None:
                    raise ModelError(f"edge {self.edge()}: pattern entry {entry} of channel {channel} never written")
                gain, pattern_phase = pattern_fields(word, antenna)
                steer[k, output] = steering_phase(self.ant_x[output], record.az_sine, pattern_phase)
                amp[k, output] = effective_amplitude(bus_amplitude, gain)
        self.pending_commit = (cycle + SWITCH_CYCLES, delays, increments, steer, amp)

    def _drop(self, reason):
        self.dropped = min(DROPPED_MAX, self.dropped + 1)
        self.triggers.append((self.cycle, "dropped " + reason))

    # ---------------------------------------------------------------- one cycle

    def step(self, tdata, tvalid, trigger):
        """Advances one edge and returns the eight output words sampled at it (None if undefined)."""
        cycle = self.cycle
        assert len(self.phases) == cycle

        # Input and held phase
        if tvalid:
            self.held_phase = cordic_phase(*split_iq(tdata))
        self.phases.append(self.held_phase)

        # Trigger and commit
        if trigger and not self.trigger_level:
            self._trigger()
        self.trigger_level = trigger
        if self.pending_commit is not None and self.pending_commit[0] == cycle:
            _, self.delay, self.increment, self.steer, self.amp = self.pending_commit
            self.pending_commit = None

        # Bus beat of this edge
        tap_phase = np.zeros(self.num, dtype=np.int64)
        unknown = np.zeros(self.num, dtype=bool)
        for k in range(self.num):
            source = cycle - SCENE_LATENCY - self.delay[k]
            sample = self.phases[source] if source >= 0 else None
            if sample is None:
                unknown[k] = True
            else:
                tap_phase[k] = (sample + (self.accumulator[k] >> 16)) % 256
            self.accumulator[k] = (self.accumulator[k] + self.increment[k]) & ACCUMULATOR_MASK
        self.channel_pipe.append((tap_phase, unknown, self.steer, self.amp))

        # Channel output of the beat from CHANNEL_LATENCY edges ago
        beat_phase, beat_unknown, beat_steer, beat_amp = self.channel_pipe.popleft()
        outputs = self._channel_outputs(beat_phase, beat_unknown, beat_steer, beat_amp)

        self.cycle += 1
        return outputs

    def _channel_outputs(self, tap_phase, unknown, steer, amp):
        phase = (tap_phase[:, None] + steer) % 256
        sum_i = (COSINE_TABLE[phase] * amp).sum(axis=0)
        sum_q = (SINE_TABLE[phase] * amp).sum(axis=0)
        undefined = ((amp != 0) & unknown[:, None]).any(axis=0)

        outputs = []
        for output in range(OUTPUT_COUNT):
            if undefined[output]:
                outputs.append(None)
                continue
            total_i = int(sum_i[output])
            total_q = int(sum_q[output])
            shift = self.out_shift[output]
            word = output_word(scale_output(total_i, shift), scale_output(total_q, shift))
            if self.cycle <= self.shift_uncertain_until[output]:
                previous = self.shift_previous[output]
                other = output_word(scale_output(total_i, previous), scale_output(total_q, previous))
                if other != word:
                    word = None
            outputs.append(word)
        return outputs


# ----------------------------------------------------------------------------
# APB operation list
# ----------------------------------------------------------------------------

OP_WRITE      = 0x01
OP_READ       = 0x02
OP_WAIT       = 0x03
OP_WAIT_UNTIL = 0x04
OP_DEADLINE   = 0x05
OP_END        = 0x06


@dataclass
class ApbOp:
    op: int
    address: int = 0
    data: int = 0
    mask: int = 0
    expect_error: bool = False

    def encode(self):
        return ((self.op << 88) | (int(self.expect_error) << 80) | ((self.address & 0xFFFF) << 64)
                | ((self.data & 0xFFFFFFFF) << 32) | (self.mask & 0xFFFFFFFF))

    @staticmethod
    def decode(word):
        return ApbOp(op=(word >> 88) & 0xFF, expect_error=bool((word >> 80) & 1),
                     address=(word >> 64) & 0xFFFF, data=(word >> 32) & 0xFFFFFFFF,
                     mask=word & 0xFFFFFFFF)


def split_batches(operations):
    """Groups the list into batches (start, deadline, accesses), each opened by
    WAIT_UNTIL and closed by DEADLINE."""
    batches = []
    current = None
    for operation in operations:
        if operation.op == OP_WAIT_UNTIL:
            if current is not None and current[2]:
                raise ModelError(f"accesses after cycle {current[0]} have no DEADLINE")
            current = [operation.data, None, []]
        elif operation.op == OP_WAIT:
            raise ModelError("WAIT has no fixed cycle in the model, use WAIT_UNTIL")
        elif operation.op in (OP_WRITE, OP_READ):
            if current is None:
                raise ModelError("accesses without a WAIT_UNTIL before them")
            current[2].append(operation)
        elif operation.op == OP_DEADLINE:
            if current is None:
                raise ModelError(f"DEADLINE {operation.data} without a WAIT_UNTIL")
            if operation.data < current[0]:
                raise ModelError(f"DEADLINE {operation.data} before its start {current[0]}")
            current[1] = operation.data
            batches.append(tuple(current))
            current = None
        elif operation.op == OP_END:
            break
    if current is not None and current[2]:
        raise ModelError("accesses at the end of the list have no DEADLINE")
    for earlier, later in zip(batches, batches[1:]):
        if later[0] < earlier[0] or later[1] < earlier[1]:
            raise ModelError(f"batch at {later[0]} goes back before the batch at {earlier[0]}")
    return batches


# ----------------------------------------------------------------------------
# Case run
# ----------------------------------------------------------------------------

@dataclass
class CaseResult:
    outputs: list
    status: list
    operations: list
    triggers: list
    memories: tuple


def overlaps(start, end, low, high):
    return start <= high and low <= end


def check_hazards(batches, triggers):
    accepted = [cycle for cycle, outcome in triggers if outcome.startswith("accepted")]
    swaps = [cycle for cycle, outcome in triggers if outcome == "accepted swap"]
    every = [cycle for cycle, outcome in triggers if outcome != "ignored"]

    for start, deadline, accesses in batches:
        for operation in accesses:
            address = operation.address & 0xFFFC
            label = f"{'read' if operation.op == OP_READ else 'write'} 0x{address:04x} in [{start}, {deadline}]"
            table_write = operation.op == OP_WRITE and ADDR_TABLE <= address < ADDR_TABLE + 0x800
            channel = address >= ADDR_CHANNEL
            shift = channel and (address & 0xFFF) == OFFSET_OUT_SHIFT
            if operation.op == OP_WRITE and shift:
                continue
            if operation.op == OP_WRITE and channel:
                for trigger in accepted:
                    if overlaps(start, deadline, trigger, trigger + SWITCH_CYCLES):
                        raise ModelError(f"{label} meets the steering pass of trigger {trigger}")
                continue
            if table_write or (operation.op == OP_WRITE and address == ADDR_SCENE_COUNT):
                for trigger in swaps:
                    if start <= trigger <= deadline:
                        raise ModelError(f"{label} meets the swap at trigger {trigger}")
                continue
            if operation.op == OP_READ and channel:
                continue
            for trigger in every:
                if overlaps(start, deadline, trigger, trigger + SWITCH_CYCLES):
                    raise ModelError(f"{label} meets the switch of trigger {trigger}")


def run_case(num_scatterers, stimulus, operations, origin_edge=0, fill_expected_reads=True,
             reset_lead=None, memories=None):
    """stimulus: list of (tdata, tvalid, trigger) per cycle. READ operations with
    fill_expected_reads get their DATA and EXPECT_ERR from the model."""
    model = CoreModel(num_scatterers, origin_edge, reset_lead, memories)
    batches = split_batches(operations)
    by_start = {}
    for batch in batches:
        by_start.setdefault(batch[0], []).append(batch)

    outputs = []
    status = []
    for cycle, (tdata, tvalid, trigger) in enumerate(stimulus):
        for start, deadline, accesses in by_start.get(cycle, []):
            for operation in accesses:
                if operation.op == OP_WRITE:
                    error = model.apb_write(operation.address, operation.data)
                    if fill_expected_reads:
                        operation.expect_error = error
                    elif error != operation.expect_error:
                        raise ModelError(f"write 0x{operation.address:04x}: PSLVERR {error} in the model")
                else:
                    error, value, known = model.apb_read(operation.address)
                    if not error and operation.mask & ~known:
                        raise ModelError(f"read 0x{operation.address:04x} at {cycle}: "
                                         f"mask 0x{operation.mask:08x} covers unknown bits")
                    if fill_expected_reads:
                        operation.expect_error = error
                        operation.data = value & operation.mask if not error else 0
                    elif error != operation.expect_error or (
                            not error and (value ^ operation.data) & operation.mask):
                        raise ModelError(f"read 0x{operation.address:04x} at {cycle}: model gives "
                                         f"err={error} data=0x{value:08x}")
            model.mark_shift_uncertain(deadline + CHANNEL_LATENCY)

        outputs.append(model.step(tdata, tvalid, trigger))
        status.append((model.status_word()[0], model.dropped, int(model.swap_pending)))

    check_hazards(batches, model.triggers)
    return CaseResult(outputs, status, operations, model.triggers, (model.tables, model.pattern))


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def load_case(folder):
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex")
    stimulus = [(word & 0xFFFFFF, (word >> 24) & 1, (word >> 25) & 1)
                for word in read_hex(folder / "input.hex")]
    operations = [ApbOp.decode(word) for word in read_hex(folder / "apb.hex")]
    return meta, stimulus, operations


def run_folder(folder, origin_edge=0):
    meta, stimulus, operations = load_case(folder)
    memories = None
    if meta[10] != 0xFFFFFFFF:
        for sibling in sorted(Path(folder).parent.iterdir()):
            if (sibling / "meta.hex").exists() and read_hex(sibling / "meta.hex")[9] == meta[10]:
                memories = run_folder(sibling)[2].memories
                break
        else:
            raise ModelError(f"{folder}: the case with CASE_ID {meta[10]} it follows is missing")
    result = run_case(meta[1], stimulus, operations, origin_edge, fill_expected_reads=False,
                      reset_lead=meta[11] or None, memories=memories)
    return meta, stimulus, result


def format_output(word):
    if word is None:
        return "       undefined"
    i, q = split_output(word)
    return f"{i:6d} {q:6d}j"


def main():
    parser = argparse.ArgumentParser(description="Run the core model on a case folder")
    parser.add_argument("case", help="tests/cases/<case> folder")
    parser.add_argument("--dump", nargs=2, type=int, metavar=("FROM", "TO"),
                        help="print outputs and status for cycles FROM..TO")
    parser.add_argument("--origin", type=int, default=0, help="core_clk edge of case cycle 0")
    arguments = parser.parse_args()

    meta, stimulus, result = run_folder(arguments.case, arguments.origin)
    print(f"{arguments.case}: {len(stimulus)} cycles, N = {meta[1]}, APB operations and reads agree")
    for cycle, outcome in result.triggers:
        print(f"  trigger at cycle {cycle} (edge {arguments.origin + cycle}): {outcome}")

    if arguments.dump:
        first, last = arguments.dump
        for cycle in range(max(0, first), min(len(stimulus) - 1, last) + 1):
            tdata, tvalid, trigger = stimulus[cycle]
            status, dropped, pending = result.status[cycle]
            columns = "".join(format_output(word) for word in result.outputs[cycle])
            print(f"{cycle:7d} in={tdata:06x}{'v' if tvalid else '-'}{'T' if trigger else ' '} "
                  f"status={status:02x} dropped={dropped} pending={pending} {columns}")


if __name__ == "__main__":
    try:
        main()
    except ModelError as error:
        sys.exit(f"model error: {error}")

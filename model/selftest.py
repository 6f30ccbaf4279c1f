#!/usr/bin/env python3
# ============================================================================
# selftest.py
# Checks the core model against hand-worked values
# ============================================================================

import argparse
import sys

import gen_cases
import rte_model as model
from rte_model import Record

failures = []


def check(name, actual, expected):
    if actual != expected:
        failures.append(f"{name}: got {actual}, expected {expected}")


# ----------------------------------------------------------------------------
# Hand-worked values
# ----------------------------------------------------------------------------

# Full-scale inputs on the axes and diagonals, and the fold boundaries
CORDIC_CASES = [
    (2047, 0, 0), (0, 2047, 64), (-2047, 0, 128), (0, -2047, 192),
    (1447, 1447, 32), (-1447, 1447, 96), (-2048, -2048, 160), (1447, -1447, 224),
    (-2048, 0, 128), (2047, -1, 0), (1773, 1024, 21), (-1024, -1773, 171),
]


def check_cordic(extra):
    for i, q, phase in CORDIC_CASES + extra:
        check(f"cordic_phase({i}, {q})", model.cordic_phase(i, q), phase)


def check_quarter_wave():
    table = model.QUARTER_WAVE
    check("quarter wave T[0]", table[0], 0)
    check("quarter wave T[32]", table[32], 361)
    check("quarter wave T[64]", table[64], 511)
    for phase in range(256):
        check(f"sin10 odd at {phase}", model.sin10((phase + 128) % 256), -model.sin10(phase))
        check(f"sin10 mirror at {phase}", model.sin10((128 - phase) % 256), model.sin10(phase))
        check(f"cos10 even at {phase}", model.cos10((256 - phase) % 256), model.cos10(phase))


def check_steering_and_output():
    # 600 * 117 = 70200, >>> 7 = 548, + 16 = 564, mod 256 = 52
    check("steering positive", model.steering_phase(600, 117, 16), 52)
    # -1500 * 117 = -175500, >>> 7 = -1372, mod 256 = 164
    check("steering negative", model.steering_phase(-1500, 117, 0), 164)
    check("amplitude 1023 gain 511", model.effective_amplitude(1023, 511), 1023)
    check("amplitude 600 gain 511", model.effective_amplitude(600, 511), 1023)
    check("amplitude 1023 gain 256", model.effective_amplitude(1023, 256), 1023)
    check("amplitude 1023 gain 255", model.effective_amplitude(1023, 255), 1019)

    # Phase 32 and 160 at amplitude 1023, shift 8: 361 * 1023 = 369303, (369303 + 128) >>> 8 = 1443
    i = model.scale_output(model.cos10(32) * 1023, 8)
    q = model.scale_output(model.sin10(32) * 1023, 8)
    check("output at phase 32", model.output_word(i, q), (1443 << 14) | 1443)
    i = model.scale_output(model.cos10(160) * 1023, 8)
    q = model.scale_output(model.sin10(160) * 1023, 8)
    check("output at phase 160", model.output_word(i, q), (0x3FFF & -1443) << 14 | (0x3FFF & -1443))
    check("saturation high", model.scale_output(10 * 511 * 1023, 0), 8191)
    check("saturation low", model.scale_output(-10 * 511 * 1023, 3), -8192)
    check("rounding half up", model.scale_output(-3, 1), -1)


def check_record_layout():
    record = Record(delay=5, doppler=-3, amplitude=777, az_sine=3, enable=True)
    check("record word", record.encode(), 0x800001E1_3FFFE805)
    check("record round trip", Record.decode(record.encode()), record)


# ----------------------------------------------------------------------------
# Closed-form check of one scene sequence
# ----------------------------------------------------------------------------

def closed_form_outputs(num, stimulus, commits, scenes, positions, shifts, pattern):
    # Held phase of every input beat
    held = []
    phase = None
    for tdata, tvalid, _ in stimulus:
        if tvalid:
            phase = model.cordic_phase(*model.split_iq(tdata))
        held.append(phase)

    outputs = []
    for cycle in range(len(stimulus)):
        beat = cycle - 11
        playing = [index for index, commit in enumerate(commits) if commit <= beat]
        if not playing:
            outputs.append([0] * 8)
            continue
        records = scenes[playing[-1]]

        words = []
        for output in range(8):
            channel, antenna = divmod(output, 2)
            sum_i = 0
            sum_q = 0
            for k in range(num):
                # Doppler phase summed over every earlier beat of every scene
                accumulator = 0
                for index in playing:
                    end = commits[index + 1] if index + 1 < len(commits) and commits[index + 1] <= beat else beat
                    accumulator += scenes[index][k].doppler * (end - commits[index])
                record = records[k]
                sample = held[beat - 25 - min(record.delay, model.DELAY_MAX)]
                gain, pattern_phase = model.pattern_fields(pattern[channel], antenna)
                amplitude = model.effective_amplitude(record.amplitude if record.enable else 0, gain)
                steer = model.steering_phase(positions[output], record.az_sine, pattern_phase)
                total = (sample + ((accumulator % (1 << 24)) >> 16) + steer) % 256
                sum_i += model.cos10(total) * amplitude
                sum_q += model.sin10(total) * amplitude
            words.append(model.output_word(model.scale_output(sum_i, shifts[output]),
                                           model.scale_output(sum_q, shifts[output])))
        outputs.append(words)
    return outputs


def check_closed_form():
    num = model.read_num_scatterers()
    case = gen_cases.Case("closed_form", 15, num, seed=7)
    rng = case.rng
    entry = 0x05
    pattern_fields = gen_cases.unity_pattern(phases=(3, 50, 90, 130, 170, 210, 250, 20),
                                             gains=(256, 511, 200, 300, 256, 100, 400, 256))
    positions = [0, 100, -100, 2047, -2048, 7, 600, -37]
    shifts = [8, 9, 10, 8, 9, 10, 8, 9]
    scenes = [gen_cases.random_records(rng, num, [entry], doppler=60000) for _ in range(2)]
    scenes[0][0].delay = 0
    scenes[1][1].delay = 2047
    scenes[1][2].enable = False

    accesses = gen_cases.enable_triggers() + gen_cases.antenna_writes(positions)
    accesses += gen_cases.shift_writes(shifts) + gen_cases.pattern_writes({entry: pattern_fields})
    for scene, records in enumerate(scenes):
        accesses += gen_cases.scene_writes(scene, records)
    accesses += gen_cases.set_scene_count(2) + gen_cases.request_swap()
    end = case.batch(0, accesses)
    triggers = [end + 10, end + 700, end + 1500]
    for trigger in triggers:
        case.trigger(trigger)
    case.close(triggers[-1] + 900)
    case.run()

    commits = [trigger + 256 for trigger in triggers]
    played = [scenes[0], scenes[1], scenes[0]]
    pattern = [model.pattern_word(*fields) for fields in pattern_fields]
    expected = closed_form_outputs(num, case.stimulus, commits, played, positions, shifts, pattern)
    mismatches = [cycle for cycle in range(case.cycles) if expected[cycle] != case.result.outputs[cycle]]
    check("closed-form mismatches", mismatches[:5], [])
    return case.cycles


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the core model against hand-worked values")
    parser.add_argument("--cordic", action="append", default=[], metavar="I,Q,PHASE",
                        help="add a CORDIC value to check")
    arguments = parser.parse_args()
    extra = [tuple(int(value) for value in text.split(",")) for text in arguments.cordic]

    check_cordic(extra)
    check_quarter_wave()
    check_steering_and_output()
    check_record_layout()
    cycles = check_closed_form()

    for failure in failures:
        print("FAIL", failure)
    print(f"selftest: {len(CORDIC_CASES) + len(extra)} CORDIC values, quarter-wave symmetry, "
          f"steering and output values, record layout, closed form over {cycles} cycles: "
          f"{'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

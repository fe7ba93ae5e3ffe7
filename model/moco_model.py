#!/usr/bin/env python3
# MOCO reference model

import argparse
import math
import sys
from dataclasses import dataclass

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
CORDIC_START = 79594
BINS = 256
SLOTS = 3
RECEIVERS = 4
CYCLE_BEATS = SLOTS * BINS
LOCK_COUNT = 4
UNITY = 32768

# register offsets
ID = 0x000
WINDOW = 0x004
THRESHOLD = 0x008
GAIN = 0x00C
LOCK_TOL = 0x010
PHASE = 0x014
STATUS = 0x018
CYCLES = 0x01C
BIST = 0x020

ID_VALUE = 0x4D4F4301
WINDOW_RESET = 0x00FF0000
THRESHOLD_RESET = 0x00000000
GAIN_RESET = 0x10004000
LOCK_TOL_RESET = 0x00000100


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap16(value):
    return wrap(value, 16)


def sat16(value):
    return max(-32768, min(32767, value))


def clamp_coefficient(value):
    return max(-UNITY, min(UNITY, value))


def unpack_sample(word):
    return wrap(word, 16), wrap(word >> 16, 16)


def pack_sample(sample):
    return (sample[0] & 0xFFFF) | ((sample[1] & 0xFFFF) << 16)


def unpack_beat(data):
    return [unpack_sample(data >> (32 * r)) for r in range(RECEIVERS)]


def pack_beat(samples):
    data = 0
    for r, sample in enumerate(samples):
        data |= pack_sample(sample) << (32 * r)
    return data


@dataclass(frozen=True)
class Settings:
    win_lo: int
    win_hi: int
    threshold: int
    kp: int
    ki: int
    lock_tol: int


@dataclass(frozen=True)
class PairSum:
    re: int
    im: int
    count: int

    @property
    def measured(self):
        return self.count > 0 and (self.re != 0 or self.im != 0)


# Pair correlator

def is_counted(bin_index, later, settings):
    magnitude = (later[0] * later[0] + later[1] * later[1]) & 0xFFFFFFFF
    inside = settings.win_lo <= bin_index <= settings.win_hi
    return inside and magnitude >= settings.threshold


def conjugate_product(earlier, later):
    a_i, a_q = earlier
    b_i, b_q = later
    return wrap(a_i * b_i + a_q * b_q, 33), wrap(a_i * b_q - a_q * b_i, 33)


def correlate(earlier, later, settings):
    sum_re = 0
    sum_im = 0
    count = 0
    for bin_index in range(BINS):
        if not is_counted(bin_index, later[bin_index], settings):
            continue
        re, im = conjugate_product(earlier[bin_index], later[bin_index])
        sum_re = wrap(sum_re + re, 41)
        sum_im = wrap(sum_im + im, 41)
        count += 1
    return PairSum(sum_re, sum_im, count & 0x1FF)


# Phase tracker

def normalize(sum_re, sum_im):
    low = -(1 << 17)
    high = (1 << 17) - 1
    for shift in range(23):
        x = sum_re >> shift
        y = sum_im >> shift
        if low <= x <= high and low <= y <= high:
            return x, y

    # Shift 23 brings every 41-bit value into range.
    return sum_re >> 23, sum_im >> 23


def arctangent(x, y):
    z = 0
    if x < 0:
        x = wrap(-x, 20)
        y = wrap(-y, 20)
        z = 0x8000
    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        x = wrap(x, 20)
        y = wrap(y, 20)
        z &= 0xFFFF
    return z


def pair_angle(pair):
    return arctangent(*normalize(pair.re, pair.im))


def loop_error(angle1, measured1, angle2, measured2, prediction):
    if measured1 and measured2:
        return wrap16(wrap16(angle1 - prediction) + (wrap16(angle2 - angle1) >> 1))
    if measured1:
        return wrap16(angle1 - prediction)
    if measured2:
        return wrap16(angle2 - prediction)
    return 0


def loop_filter(prediction, rate, error, kp, ki):
    step = wrap16(prediction + (wrap(kp * error + (1 << 14), 32) >> 15))
    rate = wrap16(rate + (wrap(ki * error + (1 << 15), 32) >> 16))
    return step, rate, wrap16(step + rate)


def sine_cosine(theta):
    theta &= 0xFFFF
    negate = (theta >> 14) in (1, 2)
    z = wrap16(theta - 0x8000) if negate else wrap16(theta)
    x = CORDIC_START
    y = 0
    for i, step in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        x = wrap(x, 20)
        y = wrap(y, 20)
        z = wrap(z, 18)
    cosine = (x + 2) >> 2
    sine = (y + 2) >> 2
    if negate:
        cosine = -cosine
        sine = -sine
    return clamp_coefficient(cosine), clamp_coefficient(sine)


def slot_coefficients(cosine, sine):
    return ((cosine, sine), (UNITY, 0), (cosine, -sine))


# Correction rotator

def rotate(sample, cosine, sine):
    x_i, x_q = sample
    y_i = sat16((x_i * cosine - x_q * sine + (1 << 14)) >> 15)
    y_q = sat16((x_i * sine + x_q * cosine + (1 << 14)) >> 15)
    return y_i, y_q


@dataclass(frozen=True)
class Update:
    index: int
    settings: Settings
    pair1: PairSum
    pair2: PairSum
    angle1: int
    angle2: int
    error: int
    step: int
    rate: int
    prediction: int
    locked: bool
    cosine: int
    sine: int


@dataclass(frozen=True)
class Beat:
    slot: int
    bin: int
    last: bool
    data: int


class Moco:
    def __init__(self):
        self.reset()

    def reset(self):
        self.window = WINDOW_RESET
        self.threshold = THRESHOLD_RESET
        self.gain = GAIN_RESET
        self.lock_tol = LOCK_TOL_RESET
        self.tag_error = False
        self.prediction = 0
        self.rate = 0
        self.step = 0
        self.error = 0
        self.good_updates = 0
        self.pair1_measured = False
        self.pair2_measured = False
        self.updates = 0
        self.abandoned = 0
        self.hunting = True
        self.cycle = []
        self.cycle_settings = None
        self.trace = []

    @property
    def locked(self):
        return self.good_updates >= LOCK_COUNT

    def settings(self):
        return Settings(
            win_lo=self.window & 0xFF,
            win_hi=(self.window >> 16) & 0xFF,
            threshold=self.threshold,
            kp=self.gain & 0xFFFF,
            ki=(self.gain >> 16) & 0xFFFF,
            lock_tol=self.lock_tol,
        )

    # APB access

    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address == WINDOW:
            self.window = data & 0x00FF00FF
        elif address == THRESHOLD:
            self.threshold = data
        elif address == GAIN:
            self.gain = data
        elif address == LOCK_TOL:
            self.lock_tol = data & 0xFFFF
        elif address == STATUS:
            if data & 0x100:
                self.tag_error = False
        return self.is_mapped(address)

    def read(self, address):
        address &= 0xFFF
        if address == ID:
            return ID_VALUE
        if address == WINDOW:
            return self.window
        if address == THRESHOLD:
            return self.threshold
        if address == GAIN:
            return self.gain
        if address == LOCK_TOL:
            return self.lock_tol
        if address == PHASE:
            return (self.step & 0xFFFF) | ((self.rate & 0xFFFF) << 16)
        if address == STATUS:
            value = int(self.locked)
            value |= int(self.pair1_measured) << 1
            value |= int(self.pair2_measured) << 2
            value |= int(self.tag_error) << 8
            value |= (self.error & 0xFFFF) << 16
            return value
        if address == CYCLES:
            return (self.updates & 0xFFFF) | ((self.abandoned & 0xFFFF) << 16)
        return 0

    @staticmethod
    def is_mapped(address):
        return address & 3 == 0 and address <= BIST

    # Input link

    def accept(self, slot, bin_index, last, data):
        last = bool(last)
        if self.hunting:
            if (slot, bin_index, last) != (0, 0, False):
                return []
            self.hunting = False
            self.cycle = []
        else:
            position = len(self.cycle)
            expected_slot = position // BINS
            expected_bin = position % BINS
            expected_last = position == CYCLE_BEATS - 1
            if (slot, bin_index, last) != (expected_slot, expected_bin, expected_last):
                self.tag_error = True
                self.abandoned += 1
                self.hunting = True
                self.cycle = []
                return []

        if not self.cycle:
            self.cycle_settings = self.settings()
        self.cycle.append(data)
        if len(self.cycle) < CYCLE_BEATS:
            return []
        beats = self.finish_cycle()
        self.cycle = []
        return beats

    def finish_cycle(self):
        settings = self.cycle_settings
        samples = [[unpack_beat(self.cycle[s * BINS + b]) for b in range(BINS)] for s in range(SLOTS)]

        # correlate both pairs
        pair1 = correlate([samples[0][b][3] for b in range(BINS)], [samples[1][b][0] for b in range(BINS)], settings)
        pair2 = correlate([samples[1][b][3] for b in range(BINS)], [samples[2][b][0] for b in range(BINS)], settings)
        angle1 = pair_angle(pair1) if pair1.measured else 0
        angle2 = pair_angle(pair2) if pair2.measured else 0

        # update loop and lock
        error = loop_error(angle1, pair1.measured, angle2, pair2.measured, self.prediction)
        step, rate, prediction = loop_filter(self.prediction, self.rate, error, settings.kp, settings.ki)
        good = (pair1.measured or pair2.measured) and abs(error) <= settings.lock_tol
        self.good_updates = min(self.good_updates + 1, LOCK_COUNT) if good else 0
        self.prediction = prediction
        self.rate = rate
        self.step = step
        self.error = error
        self.pair1_measured = pair1.measured
        self.pair2_measured = pair2.measured
        self.updates += 1

        # record the update and rotate the cycle
        cosine, sine = sine_cosine(step)
        coefficients = slot_coefficients(cosine, sine)
        self.trace.append(Update(self.updates - 1, settings, pair1, pair2, angle1, angle2, error,
                                 step, rate, prediction, self.locked, cosine, sine))
        beats = []
        for s in range(SLOTS):
            slot_cosine, slot_sine = coefficients[s]
            for b in range(BINS):
                rotated = [rotate(sample, slot_cosine, slot_sine) for sample in samples[s][b]]
                beats.append(Beat(s, b, s == SLOTS - 1 and b == BINS - 1, pack_beat(rotated)))
        return beats


def degrees(angle):
    return wrap16(angle) * 360.0 / 65536


def angle_of(degrees_value):
    return round(degrees_value * 65536 / 360) & 0xFFFF


# Self-test

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"ok    {name} {detail}".rstrip())
        else:
            self.failed += 1
            print(f"FAIL  {name} {detail}".rstrip())


def synthetic_cycle(step1, step2, amplitude=8000):
    offsets = (0, step1, step1 + step2)
    beats = []
    for s in range(SLOTS):
        for b in range(BINS):
            samples = []
            for r in range(RECEIVERS):
                phase = 2 * math.pi * (b * 37 % 256) / 256 + 0.3 * (3 * s + r) + math.radians(offsets[s])
                samples.append((round(amplitude * math.cos(phase)), round(amplitude * math.sin(phase))))
            beats.append((s, b, s == 2 and b == 255, pack_beat(samples)))
    return beats


def self_test():
    checks = Checks()
    print("checking tables")
    table = tuple(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16))
    checks.expect("atan table", table == ATAN_TABLE, str(table))
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))
    checks.expect("cordic start", round(2 ** 17 / gain) == CORDIC_START, str(round(2 ** 17 / gain)))

    print("checking arctangent")
    for x, y, expected in ((65536, 0, 0), (0, 65536, 0x4000), (-65536, 0, 0x8000),
                           (0, -65536, 0xC000), (65536, 65536, 0x2000), (-131072, -131072, 0xA000)):
        angle = arctangent(x, y)
        checks.expect(f"atan({x}, {y})", abs(wrap16(angle - expected)) <= 2, f"= 0x{angle:04X}")

    print("checking sine and cosine")
    for theta, expected in ((0x0000, (UNITY, 0)), (0x4000, (0, UNITY)),
                            (0x8000, (-UNITY, 0)), (0xC000, (0, -UNITY))):
        cosine, sine = sine_cosine(theta)
        close = abs(cosine - expected[0]) <= 3 and abs(sine - expected[1]) <= 3
        checks.expect(f"cos/sin {degrees(theta):.0f} deg", close, f"= ({cosine}, {sine})")
    worst = 0
    for theta in range(0, 65536, 7):
        cosine, sine = sine_cosine(theta)
        radians = theta * 2 * math.pi / 65536
        worst = max(worst, abs(cosine - UNITY * math.cos(radians)), abs(sine - UNITY * math.sin(radians)))

    # The rounded table leaves up to 3.5 LSB of angle error, which is about 10 LSB of amplitude.
    checks.expect("cos/sin sweep within 11 LSB", worst <= 11, f"worst {worst:.2f}")

    print("checking rotation")
    extremes = (-32768, -32767, -1, 0, 1, 32767)
    identity = all(rotate((i, q), UNITY, 0) == (i, q) for i in extremes for q in extremes)
    checks.expect("slot 1 rotation is identity", identity)
    checks.expect("rotation saturates high", rotate((-32768, 0), -UNITY, 0) == (32767, 0))
    checks.expect("rotation saturates at 45 deg", rotate((32767, 32767), 23170, 23170) == (0, 32767))

    print("checking full-scale sums")
    full = [(-32768, -32768)] * BINS
    pair = correlate(full, full, Moco().settings())
    checks.expect("DR-7 sum", (pair.re, pair.im, pair.count) == (1 << 39, 0, 256), f"= ({pair.re}, {pair.im}, {pair.count})")
    angle = pair_angle(pair)
    checks.expect("DR-7 angle near 0", pair.measured and abs(wrap16(angle)) <= 2, f"= 0x{angle:04X}")

    print("checking loop error across half a turn")
    error = loop_error(angle_of(170), True, angle_of(190), True, 0)
    checks.expect("steps 170 and 190 from p = 0", abs(error) >= 32768 - 64, f"err {degrees(error):.2f} deg")
    error = loop_error(angle_of(179), True, angle_of(-179), True, 0)
    checks.expect("steps +179 and -179 from p = 0", abs(error) >= 32768 - 64, f"err {degrees(error):.2f} deg")
    error = loop_error(angle_of(179), True, angle_of(-179), True, 0x8000)
    checks.expect("steps +179 and -179 from p = 180", abs(error) <= 2, f"err {degrees(error):.2f} deg")
    checks.expect("one pair alone", loop_error(0, False, 1000, True, 300) == 700)
    checks.expect("no pair", loop_error(1000, False, 2000, False, 300) == 0)

    print("checking loop filter")
    checks.expect("KP 1.0 takes the whole error", loop_filter(100, 0, -2000, 0x8000, 0) == (-1900, 0, -1900))
    checks.expect("KP rounding", loop_filter(0, 0, 3, 0x4000, 0)[0] == 2)
    checks.expect("KI rounding", loop_filter(0, 0, -24, 0, 0x1000)[1] == -1)
    checks.expect("wrap16 of d", loop_filter(32000, 0, 32000, 0x8000, 0)[0] == wrap16(64000))

    print("checking a whole cycle")
    model = Moco()
    for slot, bin_index, last, data in synthetic_cycle(170, 190):
        model.accept(slot, bin_index, last, data)
    update = model.trace[-1]
    checks.expect("cycle angles", abs(degrees(update.angle1) - 170) < 0.5 and abs(degrees(update.angle2) + 170) < 0.5,
                  f"e1 {degrees(update.angle1):.2f} e2 {degrees(update.angle2):.2f}")
    checks.expect("cycle loop error near 180 deg", abs(wrap16(model.read(STATUS) >> 16)) >= 32768 - 64,
                  f"STATUS 0x{model.read(STATUS):08X}")
    out = []
    model = Moco()
    for slot, bin_index, last, data in synthetic_cycle(60, 60):
        out += model.accept(slot, bin_index, last, data)
    checks.expect("cycle output count", len(out) == CYCLE_BEATS and out[-1].last and not out[-2].last)
    checks.expect("cycle step", abs(degrees(model.read(PHASE)) - 30) < 0.5, f"PHASE 0x{model.read(PHASE):08X}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return checks.failed == 0


def main():
    parser = argparse.ArgumentParser(description="MOCO reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model against known values")
    parser.add_argument("--broken-average", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.print_usage()
        return 2

    # --broken-average puts in the plain mean of the two pair errors, which folds a half-turn
    # step to zero. It exists only to show that the self-test catches that fault.
    if arguments.broken_average:
        global loop_error
        short_arc_error = loop_error

        def loop_error(angle1, measured1, angle2, measured2, prediction):
            if measured1 and measured2:
                return wrap16((wrap16(angle1 - prediction) + wrap16(angle2 - prediction)) >> 1)
            return short_arc_error(angle1, measured1, angle2, measured2, prediction)

    return 0 if self_test() else 1


if __name__ == "__main__":
    sys.exit(main())

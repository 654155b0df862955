#!/usr/bin/env python3
# =============================================================================
# zaniah_model.py
# Bit-exact reference model of Zaniah-SIC
# =============================================================================

import argparse
import collections
import functools
import os
import sys

# =============================================================================
# Arithmetic
# =============================================================================

# Narrowings that clipped, by site, since the last clear
SATURATIONS = collections.Counter()


def fits(x, width):
    return -(1 << (width - 1)) <= x < (1 << (width - 1))


def check(x, width, what):
    assert fits(x, width), f"{what} = {x} exceeds {width} signed bits"
    return x


def check_unsigned(x, width, what):
    assert 0 <= x < (1 << width), f"{what} = {x} exceeds {width} unsigned bits"
    return x


def rnd(x, shift):
    assert shift > 0
    return (x + (1 << (shift - 1))) >> shift


def sat(x, width, site=None):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if x < low:
        SATURATIONS[site] += 1
        return low
    if x > high:
        SATURATIONS[site] += 1
        return high
    return x


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# =============================================================================
# Bundle geometry and ports
# =============================================================================

ELEMENTS = 192
ANTENNAS = 4
BLOCKS = 24
PORTS = 8
MAX_DETECTIONS = 6
INDEX_LIMIT = 63


def beat_address(beat):
    symbol = beat // 96
    k = beat % 96
    group = k % 2
    i = (k - group) // 2
    return 96 * group + 4 * (i // 2) + 2 * symbol + (i % 2)


def address(group, block, symbol, kprime):
    return 96 * group + 4 * block + 2 * symbol + kprime


def port_group(port):
    return (port >> 1) & 1


def port_index(port):
    return (port & 1) | ((port >> 2) << 1)


def cover(port, kprime, symbol):
    sign_f = -1 if (kprime * (port & 1)) & 1 else 1
    sign_t = -1 if (symbol * (port >> 2)) & 1 else 1
    return sign_f * sign_t


def index_cover(q, kprime, symbol):
    sign_f = -1 if (kprime & q & 1) else 1
    sign_t = -1 if (symbol & (q >> 1)) else 1
    return sign_f * sign_t


# =============================================================================
# Pilots
# =============================================================================

GOLD_OFFSET = 1600
GOLD_LENGTH = 12288


@functools.lru_cache(maxsize=64)
def gold(c_init, length=GOLD_LENGTH):
    """Gold sequence c(0..length-1) as a list of bits."""
    check_unsigned(c_init, 31, "c_init")
    x1 = 1
    x2 = c_init
    bits = []
    for step in range(GOLD_OFFSET + length):
        if step >= GOLD_OFFSET:
            bits.append((x1 ^ x2) & 1)
        feedback1 = (x1 ^ (x1 >> 3)) & 1
        feedback2 = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x1 = (x1 >> 1) | (feedback1 << 30)
        x2 = (x2 >> 1) | (feedback2 << 30)
    return bits


def prb_offset(bundle_index, carrier_prbs):
    if carrier_prbs >= 8 and 8 * bundle_index < carrier_prbs < 8 * bundle_index + 8:
        return carrier_prbs - 8
    return 8 * bundle_index


def bundle_pilots(cinit, first_crb, carrier_prbs, bundle_index):
    """pilots[g][l][i] = (a, b) for the bundle at bundle_index."""
    check_unsigned(first_crb, 9, "FIRST_CRB")
    check_unsigned(carrier_prbs, 9, "CARRIER_PRBS")
    assert 0 <= bundle_index <= INDEX_LIMIT
    offset = prb_offset(bundle_index, carrier_prbs)
    pilots = []
    for group in range(2):
        per_symbol = []
        for symbol in range(2):
            sequence = gold(cinit[group][symbol])
            points = []
            for i in range(48):
                m = 6 * (first_crb + offset) + i
                points.append((1 - 2 * sequence[2 * m], 1 - 2 * sequence[2 * m + 1]))
            per_symbol.append(points)
        pilots.append(per_symbol)
    return pilots


# =============================================================================
# Datapath
# =============================================================================

def derotate(sample, pilot):
    y_i, y_q = sample
    a, b = pilot
    z_i = check(a * y_i + b * y_q, 18, "derotation sum")
    z_q = check(a * y_q - b * y_i, 18, "derotation sum")
    return z_i, z_q


def despread_group(buffer, group, pilots, site):
    """d[q][n][antenna] = (I, Q) for the four ports of one group."""
    despread = [[[None] * ANTENNAS for _ in range(BLOCKS)] for _ in range(4)]
    for n in range(BLOCKS):
        for antenna in range(ANTENNAS):
            rotated = {}
            for symbol in range(2):
                for kprime in range(2):
                    sample = buffer[address(group, n, symbol, kprime)][antenna]
                    pilot = pilots[group][symbol][2 * n + kprime]
                    rotated[(kprime, symbol)] = derotate(sample, pilot)
            for q in range(4):
                sum_i = 0
                sum_q = 0
                for (kprime, symbol), (z_i, z_q) in rotated.items():
                    sign = index_cover(q, kprime, symbol)
                    sum_i += sign * z_i
                    sum_q += sign * z_q
                check(sum_i, 20, "despread sum")
                check(sum_q, 20, "despread sum")
                despread[q][n][antenna] = (sat(rnd(sum_i, 3), 16, site),
                                           sat(rnd(sum_q, 3), 16, site))
    return despread


def port_energies(despread):
    energies = []
    for q in range(4):
        total = 0
        for n in range(BLOCKS):
            for antenna in range(ANTENNAS):
                for component in despread[q][n][antenna]:
                    e = sat(rnd(component, 4), 12, "energy")
                    total += e * e
        energies.append(check_unsigned(total, 30, "port energy"))
    return energies


def mirror(n):
    if n < 0:
        return -n
    if n >= BLOCKS:
        return 2 * (BLOCKS - 1) - n
    return n


def smooth(values, coefficients, site):
    """5-tap mirrored filter over 24 values of one component."""
    out = []
    for n in range(BLOCKS):
        total = 0
        for tap, coefficient in enumerate(coefficients):
            product = check(coefficient * values[mirror(n + tap - 2)], 26, "filter product")
            total += product
        check(total, 28, "filter sum")
        out.append(sat(rnd(total, 9), 16, site))
    return out


def smooth_complex(series, coefficients, site):
    """Filter of per-block (I, Q) pairs of one antenna."""
    real = smooth([v[0] for v in series], coefficients, site)
    imag = smooth([v[1] for v in series], coefficients, site)
    return list(zip(real, imag))


# =============================================================================
# Bundle processing
# =============================================================================

DEFAULT_COEFFICIENTS = (102, 102, 104, 102, 102)


class Settings:
    """Core settings of one bundle (the shadow set)."""

    def __init__(self, threshold=0x00100000, port_mask=0, max_cancel=6,
                 coefficients=DEFAULT_COEFFICIENTS):
        self.threshold = check_unsigned(threshold, 32, "THRESHOLD")
        self.port_mask = check_unsigned(port_mask, 8, "PORT_MASK")
        self.max_cancel = check_unsigned(max_cancel, 3, "MAX_CANCEL")
        for coefficient in coefficients:
            check(coefficient, 10, "coefficient")
        self.coefficients = tuple(coefficients)


class Report:
    def __init__(self):
        self.bundle_index = 0
        self.first = False
        self.detected = []
        self.estimates = {}
        self.residual_energy = [0] * ANTENNAS
        self.load_energies = []
        self.decisions = []

    def header(self):
        mask = 0
        order = 0
        for slot, port in enumerate(self.detected):
            mask |= 1 << port
            order |= port << (4 * slot)
        word = len(self.detected) | (mask << 8) | (self.bundle_index << 16)
        word |= int(self.first) << 24
        word |= order << 32
        return word

    def beats(self):
        """List of (tuser, tlast, tdata) output beats."""
        words = [self.header()]
        energy = 0
        for antenna, value in enumerate(self.residual_energy):
            energy |= check_unsigned(value, 32, "residual energy") << (32 * antenna)
        words.append(energy)
        for port in self.detected:
            for n in range(BLOCKS):
                word = 0
                for antenna in range(ANTENNAS):
                    est_i, est_q = self.estimates[port][n][antenna]
                    lane = (est_i & 0xFFFF) | ((est_q & 0xFFFF) << 16)
                    word |= lane << (32 * antenna)
                words.append(word)
        last = len(words) - 1
        return [(int(b == 0), int(b == last), word) for b, word in enumerate(words)]


def process_bundle(received, pilots, settings, bundle_index=0, first=False):
    """Run one bundle held in address order (192 x 4 (I, Q)) and return its report."""
    report = Report()
    report.bundle_index = bundle_index
    report.first = first
    for word in received:
        for y_i, y_q in word:
            check(y_i, 16, "input")
            check(y_q, 16, "input")

    # Load pass
    buffers = [[list(word) for word in received], [None] * ELEMENTS]
    pointer = [0, 0]
    energy = [0] * PORTS
    for group in range(2):
        measured = port_energies(despread_group(buffers[0], group, pilots, "despread"))
        for port in range(PORTS):
            if port_group(port) == group:
                energy[port] = measured[port_index(port)]
    report.load_energies = list(energy)

    # Decision and cancellation
    estimates = {}
    limit = min(settings.max_cancel, MAX_DETECTIONS)
    while True:
        eligible = [p for p in range(PORTS)
                    if not (settings.port_mask >> p) & 1 and p not in report.detected]
        if not eligible:
            break
        chosen = max(eligible, key=lambda p: (energy[p], -p))
        if not (energy[chosen] > settings.threshold and len(report.detected) < limit):
            report.decisions.append((chosen, energy[chosen], False))
            break
        report.decisions.append((chosen, energy[chosen], True))
        report.detected.append(chosen)

        group = port_group(chosen)
        q = port_index(chosen)
        source = buffers[pointer[group]]
        target = buffers[1 - pointer[group]]
        despread = despread_group(source, group, pilots, "despread")[q]
        estimate = [[None] * ANTENNAS for _ in range(BLOCKS)]
        for antenna in range(ANTENNAS):
            series = [despread[n][antenna] for n in range(BLOCKS)]
            smoothed = smooth_complex(series, settings.coefficients, "filter")
            for n in range(BLOCKS):
                estimate[n][antenna] = smoothed[n]
        estimates[chosen] = estimate

        # Rebuild and subtract
        for n in range(BLOCKS):
            for symbol in range(2):
                for kprime in range(2):
                    where = address(group, n, symbol, kprime)
                    a, b = pilots[group][symbol][2 * n + kprime]
                    w = cover(chosen, kprime, symbol)
                    word = []
                    for antenna in range(ANTENNAS):
                        y_i, y_q = source[where][antenna]
                        h_i, h_q = estimate[n][antenna]
                        x_i = check(w * (a * h_i - b * h_q), 18, "rebuild sum")
                        x_q = check(w * (b * h_i + a * h_q), 18, "rebuild sum")
                        word.append((sat(y_i - x_i, 16, "residual"),
                                     sat(y_q - x_q, 16, "residual")))
                    target[where] = word
        pointer[group] = 1 - pointer[group]

        measured = port_energies(despread_group(target, group, pilots, "despread"))
        for port in range(PORTS):
            if port_group(port) == group:
                energy[port] = measured[port_index(port)]

    # Refinement
    residual_energy = [0] * ANTENNAS
    for group in range(2):
        residual = buffers[pointer[group]]
        scratch = despread_group(residual, group, pilots, "despread")
        for where in range(96 * group, 96 * group + 96):
            for antenna in range(ANTENNAS):
                for component in residual[where][antenna]:
                    u = sat(rnd(component, 4), 12, "residual energy")
                    residual_energy[antenna] += u * u
        for port in report.detected:
            if port_group(port) != group:
                continue
            values = scratch[port_index(port)]
            for antenna in range(ANTENNAS):
                series = [values[n][antenna] for n in range(BLOCKS)]
                refined = smooth_complex(series, settings.coefficients, "refinement filter")
                for n in range(BLOCKS):
                    est_i, est_q = estimates[port][n][antenna]
                    add_i, add_q = refined[n]
                    estimates[port][n][antenna] = (sat(est_i + add_i, 16, "estimate add"),
                                                   sat(est_q + add_q, 16, "estimate add"))
    for antenna in range(ANTENNAS):
        check_unsigned(residual_energy[antenna], 32, "residual energy")
    report.residual_energy = residual_energy
    report.estimates = estimates
    return report


# =============================================================================
# Registers
# =============================================================================

ID_VALUE = 0x5A530100

# offset: name, writable bits, reset value
STAGED = {
    0x14: ("THRESHOLD",    0xFFFFFFFF, 0x00100000),
    0x18: ("PORT_MASK",    0x000000FF, 0x00),
    0x1C: ("MAX_CANCEL",   0x00000007, 6),
    0x20: ("COEF_0_1",     0x03FF03FF, 102 | (102 << 16)),
    0x24: ("COEF_2_3",     0x03FF03FF, 104 | (102 << 16)),
    0x28: ("COEF_4",       0x000003FF, 102),
    0x2C: ("FIRST_CRB",    0x000001FF, 0),
    0x30: ("CARRIER_PRBS", 0x000001FF, 0),
    0x34: ("CINIT_G0_L0",  0x7FFFFFFF, 0),
    0x38: ("CINIT_G0_L1",  0x7FFFFFFF, 0),
    0x3C: ("CINIT_G1_L0",  0x7FFFFFFF, 0),
    0x40: ("CINIT_G1_L1",  0x7FFFFFFF, 0),
}
ADDRESS = {name: offset for offset, (name, _, _) in STAGED.items()}
ADDRESS.update(ID=0x00, CONTROL=0x04, STATUS=0x08, IRQ_STATUS=0x0C, IRQ_ENABLE=0x10,
               CANCEL_LATENCY=0x44, DECISION_LATENCY=0x48, REPORT_COUNT=0x4C,
               DROP_COUNT=0x50)

# Both monitored latencies are fixed by the pipeline (specification 5.1).
# The specification plans them only roughly, so these are the cycle counts
# of the block at LANES = 2. A bundle without a cancellation pass leaves
# CANCEL_LATENCY at 0, and every bundle has the load pass's decision.
CANCEL_LATENCY_CYCLES = 20
DECISION_LATENCY_CYCLES = 8


def settings_from(registers):
    coefficients = (signed(registers[0x20], 10), signed(registers[0x20] >> 16, 10),
                    signed(registers[0x24], 10), signed(registers[0x24] >> 16, 10),
                    signed(registers[0x28], 10))
    return Settings(registers[0x14], registers[0x18], registers[0x1C], coefficients)


# =============================================================================
# Block
# =============================================================================

class Zaniah:
    """Stream-level model: register sets, ingress framing, core and counters."""

    def __init__(self):
        self.staged = {}
        self.applied = {}
        self.irq_enable = 0
        self.lite_reset()
        self.core_reset()

    def lite_reset(self):
        self.staged = {offset: reset for offset, (_, _, reset) in STAGED.items()}
        self.applied = dict(self.staged)
        self.irq_enable = 0

    def core_reset(self):
        self.waiting_for_occasion = True
        self.in_bundle = False
        self.beat_count = 0
        self.bundle = None
        self.bundle_index = 0
        self.bundle_first = False
        self.occasion = None
        self.report_count = 0
        self.drop_count = 0
        self.cancel_latency = 0
        self.decision_latency = 0
        self.reports = []

    # AXI4-Lite
    def write(self, offset, value):
        value &= 0xFFFFFFFF
        if offset == ADDRESS["CONTROL"]:
            if value & 1:
                self.applied = dict(self.staged)
        elif offset in STAGED:
            self.staged[offset] = value & STAGED[offset][1]
        elif offset == ADDRESS["IRQ_ENABLE"]:
            self.irq_enable = value & 0x3

    def read(self, offset):
        if offset in STAGED:
            return self.staged[offset]
        if offset == ADDRESS["ID"]:
            return ID_VALUE
        if offset == ADDRESS["CONTROL"]:
            return 0
        if offset == ADDRESS["IRQ_ENABLE"]:
            return self.irq_enable
        if offset == ADDRESS["REPORT_COUNT"]:
            return self.report_count & 0xFFFF
        if offset == ADDRESS["DROP_COUNT"]:
            return self.drop_count & 0xFFFF
        if offset == ADDRESS["CANCEL_LATENCY"]:
            return self.cancel_latency
        if offset == ADDRESS["DECISION_LATENCY"]:
            return self.decision_latency
        if offset in (ADDRESS["STATUS"], ADDRESS["IRQ_STATUS"]):
            raise ValueError(f"register 0x{offset:02X} depends on timing and is not modelled")
        return 0

    # Input stream
    def beat(self, tuser, tlast, tdata):
        """Accept one input beat. Returns the report it completes, or None."""
        tuser &= 3
        if not tuser & 1:
            tuser = 0

        if self.waiting_for_occasion:
            if tuser != 3:
                return None
            self.waiting_for_occasion = False

        if tuser & 1:
            if self.in_bundle:
                self.drop()
            if tuser == 3:
                self.occasion = {
                    "cinit": ((self.applied[0x34], self.applied[0x38]),
                              (self.applied[0x3C], self.applied[0x40])),
                    "first_crb": self.applied[0x2C],
                    "carrier_prbs": self.applied[0x30],
                }
                self.bundle_index = 0
            else:
                self.bundle_index = min(self.bundle_index + 1, INDEX_LIMIT)
            self.bundle_first = tuser == 3
            self.in_bundle = True
            self.beat_count = 0
            self.bundle = [None] * ELEMENTS

        if not self.in_bundle:
            return None

        word = []
        for antenna in range(ANTENNAS):
            lane = (tdata >> (32 * antenna)) & 0xFFFFFFFF
            word.append((signed(lane, 16), signed(lane >> 16, 16)))
        self.bundle[beat_address(self.beat_count)] = word

        if self.beat_count < ELEMENTS - 1:
            if tlast:
                self.drop()
                return None
            self.beat_count += 1
            return None
        if not tlast:
            self.drop()
            return None
        self.in_bundle = False
        return self.complete()

    def drop(self):
        self.in_bundle = False
        self.bundle = None
        self.drop_count += 1

    def complete(self):
        pilots = bundle_pilots(self.occasion["cinit"], self.occasion["first_crb"],
                               self.occasion["carrier_prbs"], self.bundle_index)
        report = process_bundle(self.bundle, pilots, settings_from(self.applied),
                                self.bundle_index, self.bundle_first)
        self.bundle = None
        self.report_count += 1
        self.cancel_latency = CANCEL_LATENCY_CYCLES if report.detected else 0
        self.decision_latency = DECISION_LATENCY_CYCLES
        self.reports.append(report)
        return report


# =============================================================================
# Case files
# =============================================================================

RECORD_END = 0x0
RECORD_WRITE = 0x1
RECORD_BEAT = 0x2
RECORD_EXPECT = 0x3
RECORD_DRAIN = 0x4
RECORD_READ = 0x5

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def record(kind, tuser=0, tlast=0, data=0):
    assert 0 <= data < (1 << 128)
    return (kind << 132) | (tuser << 130) | (tlast << 129) | data


def parse_record(word):
    return (word >> 132) & 0xF, (word >> 130) & 0x3, (word >> 129) & 1, word & ((1 << 128) - 1)


def read_case(path):
    records = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                assert len(text) == 34, f"bad record length in {path}: {text}"
                records.append(parse_record(int(text, 16)))
    return records


def replay(records):
    """Drive the model from a case's records and compare every expectation."""
    block = Zaniah()
    produced = []
    expected = []
    reads = []
    for kind, tuser, tlast, data in records:
        if kind == RECORD_WRITE:
            block.write((data >> 32) & 0xFF, data & 0xFFFFFFFF)
        elif kind == RECORD_BEAT:
            report = block.beat(tuser, tlast, data)
            if report is not None:
                produced.extend(report.beats())
        elif kind == RECORD_EXPECT:
            expected.append((tuser & 1, tlast, data))
        elif kind == RECORD_READ:
            offset = (data >> 32) & 0xFF
            reads.append((offset, data & 0xFFFFFFFF, block.read(offset)))
        elif kind == RECORD_END:
            break
    return block, produced, expected, reads


def format_report(report, with_estimates=True):
    lines = []
    order = " ".join(str(1000 + p) for p in report.detected) or "none"
    lines.append(f"bundle {report.bundle_index}{' (occasion start)' if report.first else ''}"
                 f"  D = {len(report.detected)}  detected: {order}")
    lines.append("  load energies: " + " ".join(
        f"{1000 + p}:{e}" for p, e in enumerate(report.load_energies)))
    for port, value, taken in report.decisions:
        lines.append(f"  decision {1000 + port} E = {value} {'detected' if taken else 'stop'}")
    lines.append("  residual energy: " + " ".join(str(r) for r in report.residual_energy))
    for port in report.detected if with_estimates else []:
        lines.append(f"  estimate {1000 + port} (n: antenna 0..3 as I,Q)")
        for n in range(BLOCKS):
            cells = "  ".join(f"{i:6d},{q:6d}" for i, q in report.estimates[port][n])
            lines.append(f"    {n:2d}: {cells}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Zaniah-SIC reference model")
    parser.add_argument("--case", required=True, help="case name in tests/cases")
    parser.add_argument("--brief", action="store_true", help="leave out the estimates")
    args = parser.parse_args()

    path = os.path.join(CASES_DIR, args.case + ".hex")
    block, produced, expected, reads = replay(read_case(path))
    for report in block.reports:
        print(format_report(report, not args.brief))
    print(f"REPORT_COUNT {block.report_count}  DROP_COUNT {block.drop_count}")

    failures = 0
    if produced != expected:
        failures += 1
        print(f"mismatch: model gives {len(produced)} beats, case expects {len(expected)}")
    for offset, want, got in reads:
        if want != got:
            failures += 1
            print(f"mismatch: read 0x{offset:02X} expects 0x{want:08X}, model gives 0x{got:08X}")
    print(f"{len(expected)} expected beats and {len(reads)} reads checked, {failures} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Generator of the Zaniah-SIC testbench case files
# =============================================================================

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zaniah_model as zm

CASES_DIR = os.path.normpath(zm.CASES_DIR)
DMRS_SYMBOL = 2
SYMBOLS_PER_SLOT = 14


# =============================================================================
# Pilot initial values
# =============================================================================

def cinit_value(slot, symbol, n_id, n_scid, cdm_lambda=None):
    """DMRS c_init of TS 38.211 section 7.4.1.1.1 for one group and symbol."""
    if cdm_lambda == 1:
        n_scid = 1 - n_scid
    lambda_term = (cdm_lambda or 0) // 2
    identity = n_id[n_scid]
    value = ((1 << 17) * (SYMBOLS_PER_SLOT * slot + symbol + 1) * (2 * identity + 1)
             + (1 << 17) * lambda_term + 2 * identity + n_scid)
    return value % (1 << 31)


def cinit_set(slot, n_id=(517, 38), n_scid=0, release16=False):
    """((G0_L0, G0_L1), (G1_L0, G1_L1)) for the double-symbol DMRS at symbol 2."""
    groups = []
    for group in range(2):
        cdm_lambda = group if release16 else None
        groups.append(tuple(cinit_value(slot, DMRS_SYMBOL + l, n_id, n_scid, cdm_lambda)
                            for l in range(2)))
    return tuple(groups)


# =============================================================================
# Channels
# =============================================================================

def channel(rng, amplitude, slope=0.03, ripple=0.1, flat=False):
    """h[n][antenna] = (I, Q) of one port, slowly varying over n."""
    table = [[None] * zm.ANTENNAS for _ in range(zm.BLOCKS)]
    for antenna in range(zm.ANTENNAS):
        gain = amplitude * (rng.uniform(0.75, 1.0) if not flat else 1.0 - 0.08 * antenna)
        phase = rng.uniform(-math.pi, math.pi)
        tilt = rng.uniform(-slope, slope)
        wobble = rng.uniform(0, 2 * math.pi)
        for n in range(zm.BLOCKS):
            if flat:
                magnitude, angle = gain, phase
            else:
                magnitude = gain * (1 + ripple * math.sin(0.2 * n + wobble))
                angle = phase + tilt * n
            table[n][antenna] = (round(magnitude * math.cos(angle)),
                                 round(magnitude * math.sin(angle)))
    return table


def constant_channel(values):
    return [list(values) for _ in range(zm.BLOCKS)]


def edge_channel(rng, amplitude):
    """Channel whose magnitude and phase move fast at n = 0, 1, 22 and 23."""
    table = [[None] * zm.ANTENNAS for _ in range(zm.BLOCKS)]
    for antenna in range(zm.ANTENNAS):
        phase = rng.uniform(-math.pi, math.pi)
        sign = 1 if antenna % 2 else -1
        for n in range(zm.BLOCKS):
            edge = ((n - 11.5) / 11.5) ** 8
            magnitude = amplitude * (0.45 + 0.55 * edge * (1 if n < 12 else 0.6))
            angle = phase + sign * 1.2 * edge
            table[n][antenna] = (round(magnitude * math.cos(angle)),
                                 round(magnitude * math.sin(angle)))
    return table


def received_words(channels, pilots, rng, noise):
    """Beats of one bundle in stream order, with the count of clipped inputs."""
    clipped = 0
    words = []
    for beat in range(zm.ELEMENTS):
        symbol = beat // 96
        k = beat % 96
        group = k % 2
        i = (k - group) // 2
        n = i // 2
        kprime = i % 2
        a, b = pilots[group][symbol][i]
        word = 0
        for antenna in range(zm.ANTENNAS):
            y_i = 0
            y_q = 0
            for port, table in channels.items():
                if zm.port_group(port) != group:
                    continue
                h_i, h_q = table[n][antenna]
                w = zm.cover(port, kprime, symbol)
                y_i += w * (a * h_i - b * h_q)
                y_q += w * (b * h_i + a * h_q)
            if noise:
                y_i += rng.randint(-noise, noise) + rng.randint(-noise, noise)
                y_q += rng.randint(-noise, noise) + rng.randint(-noise, noise)
            sat_i = zm.sat(y_i, 16, "input")
            sat_q = zm.sat(y_q, 16, "input")
            clipped += (sat_i != y_i) + (sat_q != y_q)
            word |= ((sat_i & 0xFFFF) | ((sat_q & 0xFFFF) << 16)) << (32 * antenna)
        words.append(word)
    return words, clipped


# =============================================================================
# Case writer
# =============================================================================

class Case:
    def __init__(self, name, covers):
        self.name = name
        self.covers = covers
        self.rng = random.Random("zaniah-" + name)
        self.block = zm.Zaniah()
        self.lines = []
        self.notes = []
        self.starts = 0
        self.beats = 0
        self.expects = 0
        self.reports = []
        self.amplitudes = {}

    # Register access
    def write(self, name, value):
        offset = zm.ADDRESS[name]
        self.lines.append(zm.record(zm.RECORD_WRITE, data=(offset << 32) | (value & 0xFFFFFFFF)))
        self.block.write(offset, value)

    def apply(self):
        self.write("CONTROL", 1)

    def coefficients(self, values):
        fields = [value & 0x3FF for value in values]
        self.write("COEF_0_1", fields[0] | (fields[1] << 16))
        self.write("COEF_2_3", fields[2] | (fields[3] << 16))
        self.write("COEF_4", fields[4])

    def pilot_values(self, cinit, first_crb=0, carrier_prbs=None):
        self.write("CINIT_G0_L0", cinit[0][0])
        self.write("CINIT_G0_L1", cinit[0][1])
        self.write("CINIT_G1_L0", cinit[1][0])
        self.write("CINIT_G1_L1", cinit[1][1])
        self.write("FIRST_CRB", first_crb)
        if carrier_prbs is not None:
            self.write("CARRIER_PRBS", carrier_prbs)

    def read(self, name):
        offset = zm.ADDRESS[name]
        value = self.block.read(offset)
        self.lines.append(zm.record(zm.RECORD_READ, data=(offset << 32) | value))

    def drain(self):
        self.lines.append(zm.record(zm.RECORD_DRAIN))

    def comment(self, text):
        self.lines.append("// " + text)

    # Input stream
    def send(self, tuser, tlast, data):
        self.lines.append(zm.record(zm.RECORD_BEAT, tuser, tlast, data))
        self.beats += 1
        if tuser & 1 and (tuser == 3 or not self.block.waiting_for_occasion):
            self.starts += 1
        report = self.block.beat(tuser, tlast, data)
        if report is not None:
            for tuser_out, tlast_out, word in report.beats():
                self.lines.append(zm.record(zm.RECORD_EXPECT, tuser_out, tlast_out, word))
                self.expects += 1
            self.reports.append(report)
        return report

    def next_pilots(self, occasion_start):
        block = self.block
        if occasion_start:
            applied = block.applied
            cinit = ((applied[0x34], applied[0x38]), (applied[0x3C], applied[0x40]))
            return zm.bundle_pilots(cinit, applied[0x2C], applied[0x30], 0)
        occasion = block.occasion
        index = min(block.bundle_index + 1, zm.INDEX_LIMIT)
        return zm.bundle_pilots(occasion["cinit"], occasion["first_crb"],
                                occasion["carrier_prbs"], index)

    def bundle_words(self, channels, occasion_start=False, noise=40):
        pilots = self.next_pilots(occasion_start)
        words, clipped = received_words(channels, pilots, self.rng, noise)
        if clipped:
            self.notes.append(f"{clipped} clipped input components in bundle start {self.starts}")
        return words

    def bundle(self, channels, occasion_start=False, noise=40, after_first=None):
        """Send one well-formed bundle and return its report."""
        words = self.bundle_words(channels, occasion_start, noise)
        report = None
        self.comment(f"bundle start {self.starts}")
        for beat, word in enumerate(words):
            tuser = (3 if occasion_start else 1) if beat == 0 else 0
            report = self.send(tuser, int(beat == zm.ELEMENTS - 1), word)
            if beat == 0 and after_first:
                after_first()
        return report

    def finish(self, path):
        self.drain()
        self.read("REPORT_COUNT")
        self.read("DROP_COUNT")
        self.read("CANCEL_LATENCY")
        self.read("DECISION_LATENCY")
        self.lines.append(zm.record(zm.RECORD_END))
        self.check()
        with open(path, "w") as handle:
            handle.write(self.banner())
            for line in self.lines:
                handle.write(line + "\n" if isinstance(line, str) else f"{line:034x}\n")

    def check(self):
        want = sum(2 + 24 * len(report.detected) for report in self.reports)
        assert self.expects == want, f"{self.name}: {self.expects} EXPECT records, {want} wanted"
        records = [line for line in self.lines if not isinstance(line, str)]
        block, produced, expected, reads = zm.replay([zm.parse_record(r) for r in records])
        assert produced == expected, f"{self.name}: replay differs"
        assert all(want == got for _, want, got in reads), f"{self.name}: read differs"
        kinds = [zm.parse_record(r)[0] for r in records]
        assert kinds[-1] == zm.RECORD_END and kinds.count(zm.RECORD_END) == 1
        assert self.expects == kinds.count(zm.RECORD_EXPECT)
        assert self.beats == kinds.count(zm.RECORD_BEAT)

        # Report framing of the EXPECT stream
        remaining = 0
        reports = 0
        for kind, tuser, tlast, data in map(zm.parse_record, records):
            if kind != zm.RECORD_EXPECT:
                continue
            if remaining == 0:
                assert tuser == 1, f"{self.name}: report without a header beat"
                detections = data & 0xFF
                assert detections <= 6 and bin((data >> 8) & 0xFF).count("1") == detections
                remaining = 2 + 24 * detections
                reports += 1
            else:
                assert tuser == 0
            remaining -= 1
            assert tlast == int(remaining == 0), f"{self.name}: tlast misplaced"
        assert remaining == 0 and reports == len(self.reports) == self.block.report_count

    def banner(self):
        rule = "// " + "=" * 77 + "\n"
        text = [rule, f"// {self.name}.hex\n",
                "// Generated by model/gen_cases.py, must not be edited\n", rule]
        body = [self.covers, ""]
        if self.amplitudes:
            body.append("Ports present (peak amplitude): " + ", ".join(
                f"{1000 + p} ({a})" for p, a in sorted(self.amplitudes.items())))
        for report in self.reports:
            found = " ".join(str(1000 + p) for p in report.detected) or "none"
            body.append(f"Bundle index {report.bundle_index}"
                        f"{' (occasion start)' if report.first else ''}: detected {found}, "
                        f"{2 + 24 * len(report.detected)} report beats")
            body.append("  load energies " + " ".join(
                f"{1000 + p}:{e}" for p, e in enumerate(report.load_energies)))
            stops = [f"{1000 + p} at {e}" for p, e, taken in report.decisions if not taken]
            if stops:
                body.append("  stopped on " + stops[0])
            body.append("  residual energy " + " ".join(map(str, report.residual_energy)))
        body.extend(self.notes)
        body.append(f"Bundle starts {self.starts}, input beats {self.beats}, "
                    f"expected beats {self.expects}, REPORT_COUNT {self.block.report_count}, "
                    f"DROP_COUNT {self.block.drop_count}")
        for line in body:
            text.append(("// " + line).rstrip() + "\n")
        text.append("\n")
        return "".join(text)


# =============================================================================
# Cases
# =============================================================================

CASES = []


def case(covers):
    def register(function):
        CASES.append((function.__name__.removeprefix("case_"), covers, function))
        return function
    return register


def ports(case, amplitudes, **options):
    channels = {}
    for port, amplitude in amplitudes.items():
        channels[port] = channel(case.rng, amplitude, **options)
        peak = max(max(abs(v) for v in h) for row in channels[port] for h in row)
        case.amplitudes[port] = max(case.amplitudes.get(port, 0), peak)
    return channels


def standard_start(case, slot=1, first_crb=12, **registers):
    case.pilot_values(cinit_set(slot), first_crb)
    for name, value in registers.items():
        case.write(name, value)
    case.apply()


def expect_detected(report, ports_wanted, in_order=True):
    got = report.detected if in_order else sorted(report.detected)
    assert got == list(ports_wanted), f"detected {report.detected}, wanted {ports_wanted}"


@case("One port, flat channel, default settings, no noise")
def case_single_port(c):
    standard_start(c)
    channels = {3: constant_channel([(2900, -1700), (-2400, 2100), (1800, 2600), (-3100, -900)])}
    c.amplitudes[3] = 3100
    report = c.bundle(channels, occasion_start=True, noise=0)
    expect_detected(report, [3])
    assert all(report.estimates[3][n] == channels[3][n] for n in range(zm.BLOCKS))
    assert report.residual_energy == [0] * zm.ANTENNAS
    c.notes.append("Aim: estimate equals the channel exactly and the residual energy is 0")


@case("Six ports over both groups, all detected")
def case_six_ports(c):
    standard_start(c, slot=5, first_crb=40)
    amplitudes = {0: 5200, 1: 3000, 4: 4200, 2: 4600, 3: 2600, 7: 3600}
    report = c.bundle(ports(c, amplitudes), occasion_start=True)
    expect_detected(report, sorted(amplitudes), in_order=False)
    report = c.bundle(ports(c, amplitudes))
    expect_detected(report, sorted(amplitudes), in_order=False)


@case("All eight ports present, MAX_CANCEL 6, six detected")
def case_eight_ports(c):
    standard_start(c, slot=2, first_crb=0, MAX_CANCEL=6)
    amplitudes = {0: 4800, 1: 2000, 2: 4400, 3: 3700, 4: 2300, 5: 4100, 6: 3300, 7: 2900}
    report = c.bundle(ports(c, amplitudes), occasion_start=True)
    assert len(report.detected) == 6
    assert set(report.detected) == {0, 2, 3, 5, 6, 7}
    c.notes.append("Aim: 1001 and 1004 stay above THRESHOLD but the count limit stops at six")


def cover_case(c, partner):
    standard_start(c, slot=7, first_crb=100)
    channels = {0: constant_channel([(5000, 1000)] * 4),
                partner: constant_channel([(-1500, 2000)] * 4)}
    c.amplitudes = {0: 5000, partner: 2000}
    report = c.bundle(channels, occasion_start=True, noise=0)
    expect_detected(report, [0, partner])
    for port in (0, partner):
        for n in range(zm.BLOCKS):
            assert report.estimates[port][n] == channels[port][0], (port, n)
    assert report.residual_energy == [0] * zm.ANTENNAS
    report = c.bundle(ports(c, {0: 4500, partner: 2200}, slope=0.02))
    expect_detected(report, [0, partner])
    c.notes.append("Aim: each estimate of the flat bundle equals its own channel, "
                   "no trace of the partner, residual energy 0")


@case("Ports 1000 and 1001 differ only in w_f, flat channels")
def case_cover_wf(c):
    cover_case(c, 1)


@case("Ports 1000 and 1004 differ only in w_t, flat channels")
def case_cover_wt(c):
    cover_case(c, 4)


@case("Strongest port masked by PORT_MASK, the others detected")
def case_masked(c):
    standard_start(c, slot=9, PORT_MASK=0x02)
    amplitudes = {1: 7000, 2: 4000, 5: 3000, 7: 2500}
    channels = ports(c, amplitudes)
    report = c.bundle(channels, occasion_start=True)
    expect_detected(report, [2, 5, 7])
    assert report.load_energies[1] == max(report.load_energies)
    report = c.bundle(ports(c, amplitudes))
    expect_detected(report, [2, 5, 7])
    c.notes.append("Aim: 1001 has the largest energy and stays in the residual energy")


@case("THRESHOLD 0, noise-only ports detected up to MAX_CANCEL")
def case_threshold_zero(c):
    standard_start(c, slot=4, THRESHOLD=0)
    report = c.bundle(ports(c, {0: 4000, 6: 3000}), occasion_start=True, noise=60)
    assert report.detected[:2] == [0, 6] and len(report.detected) == 6
    c.notes.append("Aim: after 1000 and 1006 four noise-only ports pass a threshold of 0")


@case("THRESHOLD 0xFFFFFFFF, nothing detected, 2-beat reports")
def case_threshold_max(c):
    standard_start(c, slot=6, THRESHOLD=0xFFFFFFFF)
    for first in (True, False):
        report = c.bundle(ports(c, {0: 6000, 3: 5000}), occasion_start=first)
        expect_detected(report, [])


@case("MAX_CANCEL 0, nothing detected")
def case_max_cancel_0(c):
    standard_start(c, slot=8, MAX_CANCEL=0)
    report = c.bundle(ports(c, {1: 5000, 2: 4000}), occasion_start=True)
    expect_detected(report, [])


@case("MAX_CANCEL 7 acts as 6")
def case_max_cancel_7(c):
    standard_start(c, slot=10, MAX_CANCEL=7)
    amplitudes = {0: 4800, 1: 4300, 2: 4500, 3: 3900, 4: 3500, 5: 3100, 6: 2700}
    report = c.bundle(ports(c, amplitudes), occasion_start=True)
    assert len(report.detected) == 6 and 6 not in report.detected
    c.notes.append("Aim: seven ports above THRESHOLD, six detected")


SATURATION_SITES = ("despread", "energy", "filter", "residual",
                    "residual energy", "refinement filter", "estimate add")


@case("Full-scale inputs and channels, every narrowing saturates")
def case_saturation(c):
    standard_start(c, slot=11)
    zm.SATURATIONS.clear()
    totals = {}
    big = {0: constant_channel([(40000, 0)] * 4), 2: constant_channel([(40000, 40000)] * 4)}
    c.amplitudes = {0: 40000, 2: 40000}
    for index, coefficients in enumerate([(511, 511, 511, 511, 511),
                                          (-512, -512, -512, -512, -512),
                                          (-512, 511, 511, 511, -512)]):
        if index:
            c.drain()
        c.coefficients(coefficients)
        c.apply()
        zm.SATURATIONS.clear()
        report = c.bundle(big, occasion_start=index == 0, noise=0)
        expect_detected(report, [0, 2], in_order=False)
        counts = dict(zm.SATURATIONS)
        counts.pop("input", None)
        for site, count in counts.items():
            totals[site] = totals.get(site, 0) + count
        sites = ", ".join(f"{site} {count}" for site, count in sorted(counts.items()))
        c.notes.append(f"Coefficients {coefficients}: saturated {sites}")
    missing = [site for site in SATURATION_SITES if not totals.get(site)]
    assert not missing, f"no saturation at {missing}"
    c.notes.append("Ports 1000 (40000, 0) and 1002 (40000, 40000) before input clipping")
    derotation_boundary(c)


EXACT_DEROTATE = zm.derotate


def clamped_derotate(sample, pilot):
    z_i, z_q = EXACT_DEROTATE(sample, pilot)
    return min(z_i, 65535), min(z_q, 65535)


def derotation_boundary(c):
    """A bundle whose derotation reaches +65536, which a 17-bit clamp would change."""
    c.drain()
    c.coefficients(zm.DEFAULT_COEFFICIENTS)
    c.apply()
    channels = {0: channel(c.rng, 3000), 3: channel(c.rng, 2500)}
    for attempt in range(50):
        words = c.bundle_words(channels)
        pilots = c.next_pilots(False)
        for beat, word in enumerate(words):
            if beat % 12 == 5:
                words[beat] = int("80008000" * 4, 16)
        received = [None] * zm.ELEMENTS
        for beat, word in enumerate(words):
            received[zm.beat_address(beat)] = [(zm.signed(word >> (32 * antenna), 16),
                                                zm.signed(word >> (32 * antenna + 16), 16))
                                               for antenna in range(zm.ANTENNAS)]
        settings = zm.settings_from(c.block.applied)
        index = min(c.block.bundle_index + 1, zm.INDEX_LIMIT)
        exact = zm.process_bundle(received, pilots, settings, index).beats()
        original = zm.derotate
        zm.derotate = clamped_derotate
        try:
            clamped = zm.process_bundle(received, pilots, settings, index).beats()
        finally:
            zm.derotate = original
        if exact != clamped:
            break
    else:
        raise AssertionError("no bundle found where the derotation width matters")
    c.comment(f"bundle start {c.starts}")
    for beat, word in enumerate(words):
        c.send(1 if beat == 0 else 0, int(beat == zm.ELEMENTS - 1), word)
    differing = sum(one != two for one, two in zip(exact, clamped))
    c.notes.append(f"Last bundle: every twelfth element at (-32768, -32768) on all antennas, whose "
                   f"derotation reaches +65536; a 17-bit clamp there changes {differing} report beats")


@case("Channels with strong slope at the band edges, mirror rule")
def case_band_edges(c):
    standard_start(c, slot=12, first_crb=8)
    channels = {0: edge_channel(c.rng, 9000), 7: edge_channel(c.rng, 7000)}
    c.amplitudes = {0: 9000, 7: 7000}
    pilots = c.next_pilots(True)
    report = c.bundle(channels, occasion_start=True, noise=20)
    expect_detected(report, [0, 7])

    # The estimates must depend on the mirror rule at n = 0, 1, 22 and 23
    received = [None] * zm.ELEMENTS
    settings = zm.settings_from(c.block.applied)
    original = zm.mirror
    gaps = []
    words, _ = received_words(channels, pilots, random.Random(0), 0)
    for beat, word in enumerate(words):
        received[zm.beat_address(beat)] = [
            (zm.signed(word >> (32 * a), 16), zm.signed(word >> (32 * a + 16), 16))
            for a in range(zm.ANTENNAS)]
    mirrored = zm.process_bundle(received, pilots, settings)
    zm.mirror = lambda n: min(max(n, 0), zm.BLOCKS - 1)
    try:
        repeated = zm.process_bundle(received, pilots, settings)
    finally:
        zm.mirror = original
    for port in (0, 7):
        for n in (0, 1, 22, 23):
            gap = max(abs(x - y) for a in range(zm.ANTENNAS)
                      for x, y in zip(mirrored.estimates[port][n][a], repeated.estimates[port][n][a]))
            assert gap > 0, (port, n)
            gaps.append(gap)
    c.notes.append(f"Aim: repeating the edge value instead of mirroring would move the "
                   f"edge estimates by {min(gaps)} to {max(gaps)}")


@case("Two one-bundle occasions, Release 15 then Release 16 pilots")
def case_occasions_rel15_rel16(c):
    rel15 = cinit_set(13, n_id=(301, 302))
    rel16 = cinit_set(14, n_id=(301, 302), release16=True)
    assert rel15[0] == rel15[1] and rel16[0] != rel16[1]
    c.pilot_values(rel15, first_crb=20)
    c.apply()

    def next_occasion():
        c.pilot_values(rel16, first_crb=37)
        c.apply()

    amplitudes = {0: 4200, 3: 3500, 6: 2800}
    report = c.bundle(ports(c, amplitudes), occasion_start=True, after_first=next_occasion)
    expect_detected(report, sorted(amplitudes), in_order=False)
    report = c.bundle(ports(c, amplitudes), occasion_start=True)
    expect_detected(report, sorted(amplitudes), in_order=False)
    c.notes.append("CINIT Release 15 " + " ".join(f"0x{v:08X}" for g in rel15 for v in g)
                   + ", FIRST_CRB 20")
    c.notes.append("CINIT Release 16 " + " ".join(f"0x{v:08X}" for g in rel16 for v in g)
                   + ", FIRST_CRB 37")


@case("CARRIER_PRBS 20, bundles at P = 0, 8 and 12")
def case_carrier_last_bundle(c):
    c.pilot_values(cinit_set(15), first_crb=4, carrier_prbs=20)
    c.apply()
    amplitudes = {1: 4000, 2: 3500}
    for index in range(3):
        report = c.bundle(ports(c, amplitudes), occasion_start=index == 0)
        expect_detected(report, [1, 2], in_order=False)
    assert [zm.prb_offset(j, 20) for j in range(3)] == [0, 8, 12]


@case("Framing errors in mid-occasion, later bundles kept")
def case_framing(c):
    standard_start(c, slot=16, first_crb=2)
    amplitudes = {0: 4000, 5: 3000}

    # Index 0 kept
    c.bundle(ports(c, amplitudes), occasion_start=True)

    # Stray beats, one with tuser = 2
    for tuser in (0, 2, 0):
        c.send(tuser, 0, c.rng.getrandbits(128))

    # Index 1 dropped by tlast on beat 100
    words = c.bundle_words(ports(c, amplitudes))
    c.comment(f"bundle start {c.starts}, early tlast")
    for beat in range(101):
        c.send(1 if beat == 0 else 0, int(beat == 100), words[beat])
    c.send(0, 1, c.rng.getrandbits(128))

    # Index 2 kept
    c.bundle(ports(c, amplitudes))

    # Index 3 dropped by a missing tlast, trailing beats discarded
    words = c.bundle_words(ports(c, amplitudes))
    c.comment(f"bundle start {c.starts}, no tlast on beat 191")
    for beat, word in enumerate(words):
        c.send(1 if beat == 0 else 0, 0, word)
    for beat in range(5):
        c.send(0, int(beat == 4), c.rng.getrandbits(128))

    # Index 4 cut by a start on beat 60, which opens index 5
    words = c.bundle_words(ports(c, amplitudes))
    c.comment(f"bundle start {c.starts}, cut by a new start")
    for beat in range(60):
        c.send(1 if beat == 0 else 0, 0, words[beat])
    c.bundle(ports(c, amplitudes))

    indices = [report.bundle_index for report in c.reports]
    assert indices == [0, 2, 5], indices
    assert c.block.drop_count == 3
    c.notes.append("Kept bundle indices 0, 2 and 5, dropped 1, 3 and 4")


@case("Bundle without an occasion start after reset, discarded")
def case_after_reset(c):
    standard_start(c, slot=17)
    amplitudes = {2: 4000, 4: 3000}
    words = c.bundle_words(ports(c, amplitudes), occasion_start=True)
    c.comment("bundle with tuser = 1 after reset, discarded")
    for beat, word in enumerate(words):
        c.send(1 if beat == 0 else 0, int(beat == zm.ELEMENTS - 1), word)
    assert not c.reports and c.block.drop_count == 0
    for index in range(2):
        report = c.bundle(ports(c, amplitudes), occasion_start=index == 0)
        expect_detected(report, [2, 4], in_order=False)
    c.notes.append("The first 192 beats are discarded, the occasion starts with the next bundle")


@case("Core settings at their defaults, pilot values only")
def case_defaults_core(c):
    c.pilot_values(cinit_set(18, n_id=(1007, 12)), first_crb=51)
    c.apply()
    amplitudes = {0: 3800, 3: 3200, 5: 2700, 6: 2300}
    for index in range(3):
        report = c.bundle(ports(c, amplitudes), occasion_start=index == 0)
        expect_detected(report, sorted(amplitudes), in_order=False)


@case("Sustained workload, eight bundles of six detections")
def case_workload(c):
    c.pilot_values(cinit_set(19), first_crb=3, carrier_prbs=62)
    c.apply()
    port_sets = [(0, 1, 4, 2, 3, 6), (0, 5, 4, 2, 7, 3), (1, 4, 5, 6, 7, 2),
                 (0, 1, 5, 3, 6, 7)]
    for index in range(8):
        chosen = port_sets[index % len(port_sets)]
        amplitudes = {port: 2600 + 450 * rank for rank, port in enumerate(chosen)}
        report = c.bundle(ports(c, amplitudes), occasion_start=index == 0)
        expect_detected(report, sorted(chosen), in_order=False)
    c.notes.append("The last bundle (index 7) is the final bundle of a 62-PRB carrier at P = 54")


@case("Six detections followed by a bundle with none")
def case_report_stall(c):
    standard_start(c, slot=0, first_crb=7)
    amplitudes = {0: 4400, 2: 4000, 3: 3600, 4: 3200, 6: 2800, 7: 2400}
    report = c.bundle(ports(c, amplitudes), occasion_start=True)
    expect_detected(report, sorted(amplitudes), in_order=False)
    report = c.bundle(ports(c, {1: 900, 5: 700}))
    expect_detected(report, [])
    c.notes.append("Aim: the second bundle stays below THRESHOLD and gives a 2-beat report")


@case("Core settings changed between bundles")
def case_config_phases(c):
    standard_start(c, slot=3, first_crb=9)
    amplitudes = {0: 4200, 3: 3300, 5: 2600, 6: 1500}

    report = c.bundle(ports(c, amplitudes), occasion_start=True)
    expect_detected(report, [0, 3, 5], in_order=False)

    c.drain()
    c.write("THRESHOLD", 0x00060000)
    c.write("PORT_MASK", 0x01)
    c.apply()
    report = c.bundle(ports(c, amplitudes))
    expect_detected(report, [3, 5, 6], in_order=False)

    c.drain()
    c.write("COEF_0_1", 0xFC00FC00 | (-40 & 0x3FF) | ((120 & 0x3FF) << 16))
    c.write("COEF_2_3", 352 | (120 << 16))
    c.write("COEF_4", 0xFFFFF000 | (-40 & 0x3FF))
    c.apply()
    c.read("COEF_0_1")
    c.read("COEF_4")
    report = c.bundle(ports(c, amplitudes))
    expect_detected(report, [3, 5, 6], in_order=False)

    c.drain()
    c.write("MAX_CANCEL", 1)
    c.write("PORT_MASK", 0)
    c.apply()
    report = c.bundle(ports(c, amplitudes))
    expect_detected(report, [0])
    c.read("MAX_CANCEL")
    c.notes.append("Phases: defaults; THRESHOLD 0x00060000 with 1000 masked; coefficients "
                   "(-40, 120, 352, 120, -40) written with unused bits set; MAX_CANCEL 1")


@case("Final bundles 1, 3, 5 and 7 PRBs past a multiple of eight")
def case_carrier_odd(c):
    # CARRIER_PRBS, FIRST_CRB, slot, scrambling identity, first bundle sent whole
    occasions = [(9, 0, 1, 101, True), (11, 57, 6, 733, False), (13, 130, 11, 2, True),
                 (15, 264, 16, 950, False), (17, 311, 19, 48, False), (23, 5, 8, 611, False)]
    amplitudes = {1: 4200, 6: 3300}
    for carrier, first_crb, slot, identity, whole in occasions:
        c.pilot_values(cinit_set(slot, n_id=(identity, identity + 1)), first_crb, carrier)
        c.apply()
        final = (carrier - 1) // 8
        for index in range(final):
            if whole and index == 0:
                report = c.bundle(ports(c, amplitudes), occasion_start=True)
                expect_detected(report, [1, 6], in_order=False)
            else:
                c.comment(f"bundle start {c.starts}, dropped on its first beat")
                c.send(3 if index == 0 else 1, 1, c.rng.getrandbits(128))
        report = c.bundle(ports(c, amplitudes))
        expect_detected(report, [1, 6], in_order=False)
        assert report.bundle_index == final
        assert zm.prb_offset(final, carrier) == carrier - 8 and carrier % 2
    c.notes.append("Carriers of 9, 11, 13, 15, 17 and 23 PRBs. Each final bundle starts an odd "
                   "number of PRBs after the bundle before it, so its pilots need a half step of "
                   "12 bits. Bundles before the final one are sent whole or dropped on their "
                   "first beat.")


@case("Staged set unlike the defaults, never applied")
def case_staged_unapplied(c):
    c.pilot_values(cinit_set(2, n_id=(77, 78)), first_crb=33, carrier_prbs=17)
    c.write("THRESHOLD", 0x00400000)
    c.write("PORT_MASK", 0x01)
    c.write("MAX_CANCEL", 2)
    c.coefficients((-40, 120, 352, 120, -40))
    amplitudes = {0: 4200, 3: 3300, 5: 2600}
    for index in range(2):
        report = c.bundle(ports(c, amplitudes), occasion_start=index == 0)
        expect_detected(report, [0, 3, 5], in_order=False)
    defaults = {offset: reset for offset, (_, _, reset) in zm.STAGED.items()}
    assert c.block.applied == defaults and c.block.staged != defaults
    c.read("THRESHOLD")
    c.read("COEF_2_3")
    c.notes.append("Every staged register differs from its default, and each would change the "
                   "reports if it were applied. The applied pilot values stay 0.")


# =============================================================================
# Output
# =============================================================================

def readme(summary):
    rule = ".. " + "=" * 75
    lines = [rule, ".. README.rst", ".. Generated by model/gen_cases.py, must not be edited", rule, "",
             "========================================",
             "Zaniah-SIC Test Cases",
             "========================================", "",
             "1 Cases", "=======", "",
             "Each case file holds the register writes, input beats and expected report",
             "beats of one testbench run, and is generated by the reference model. The",
             "following table lists the cases with their bundle starts, input beats and",
             "expected output beats.", ""]
    width = max(len(s[1]) for s in summary)
    name_width = max(len(s[0]) + 4 for s in summary)
    border = f"{'=' * name_width} {'=' * width} ======= ===== ======"
    lines.append(border)
    lines.append(f"{'Case':<{name_width}} {'Covers':<{width}} Bundles Beats Expect")
    lines.append(border)
    for name, covers, starts, beats, expects in summary:
        lines.append(f"{'``' + name + '``':<{name_width}} {covers:<{width}} "
                     f"{starts:>7} {beats:>5} {expects:>6}")
    lines.append(border)
    lines += ["", "2 Record format", "===============", "",
              "Every record is 136 bits in 34 hex digits, read with ``$readmemh``. The",
              "following table gives the fields.", "",
              "=========== ===============================================",
              "Bits        Field",
              "=========== ===============================================",
              "[135:132]   type: 0 END, 1 WRITE, 2 BEAT, 3 EXPECT, 4 DRAIN, 5 READ",
              "[131:130]   ``tuser`` of a beat, bit 130 is ``m_axis_tuser``",
              "[129]       ``tlast``",
              "[127:0]     beat data, or address in [39:32] and value in [31:0]",
              "=========== ===============================================", "",
              "Bundles counts every beat with ``tuser[0]`` set that the block accepts as a",
              "start. ``python3 model/zaniah_model.py --case NAME`` prints the reports of",
              "a case, and ``python3 model/gen_cases.py --check`` fails when a file",
              "differs from its generator.", ""]
    return "\n".join(lines)


def generate(folder, only=None):
    os.makedirs(folder, exist_ok=True)
    summary = []
    for name, covers, function in CASES:
        if only and name not in only:
            continue
        c = Case(name, covers)
        function(c)
        c.finish(os.path.join(folder, name + ".hex"))
        summary.append((name, covers, c.starts, c.beats, c.expects))
    if not only:
        with open(os.path.join(folder, "README.rst"), "w") as handle:
            handle.write(readme(summary))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Generate the Zaniah-SIC case files")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--only", nargs="*", help="generate these cases only")
    args = parser.parse_args()

    if not args.check:
        for name, covers, starts, beats, expects in generate(CASES_DIR, args.only):
            print(f"{name:24s} bundles {starts}  beats {beats:5d}  expect {expects:4d}")
        return 0

    with tempfile.TemporaryDirectory() as folder:
        generate(folder)
        fresh = sorted(os.listdir(folder))
        present = sorted(f for f in os.listdir(CASES_DIR)
                         if f.endswith(".hex") or f == "README.rst") if os.path.isdir(CASES_DIR) else []
        _, mismatch, errors = filecmp.cmpfiles(folder, CASES_DIR, fresh, shallow=False)
        extra = sorted(set(present) - set(fresh))
        for name in mismatch + errors + extra:
            print(f"differs: tests/cases/{name}")
        if mismatch or errors or extra:
            return 1
    print(f"tests/cases matches model/gen_cases.py ({len(fresh)} files)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

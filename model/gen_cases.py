#!/usr/bin/env python3
"""Testbench cases of pointer_agc"""

import argparse
import math
import random
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import agc_model as model  # noqa: E402
from agc_model import (  # noqa: E402
    CONTROL, DWELL_LENGTH, FRAMES, SETTLE, GAIN_STEPS, TARGET_LOW,
    TARGET_HIGH, CLIP_LEVEL, FAST_ATTACK, NOTCH_THRESHOLD, HIST_CLIP_BIN, CH_FREQ_BASE,
    CH_DECIM_BASE, END_CYCLES, FIRST_BUS_CYCLE,
)

WRITE_MARGIN = 300
READY_MARGIN = 40
END_MARGIN = 300
NO_TRIGGER = 0xFFFFFFFF


def freq_word(cycles_per_sample):
    return int(round(cycles_per_sample * (1 << 24))) & 0xFFFFFF


def channel_freq(channel):
    return CH_FREQ_BASE + 2 * channel


def channel_decim(channel):
    return CH_DECIM_BASE + 2 * channel


class Segment:
    """Inputs of one segment and the model's view of them."""

    def __init__(self, channels):
        self.channels = channels
        self.config = []
        self.stim = []
        self.writes = []
        self.ready = []
        self.end = None
        self.reset_cfg = 0
        self.writes_near_steps = False
        self.result = None

    def simulate(self, end=None):
        run_end = end if end is not None else len(self.stim) + FIRST_BUS_CYCLE
        self.result = model.Model(self.channels).run(self.config, self.stim, self.writes,
                                                     self.ready, run_end)
        return self.result

    def queue_cycles(self):
        return [cycle for cycle, _ in self.result.queued + self.result.dropped]

    def step_cycles(self):
        return [d.start for d in self.result.dwells] + \
            ([self.result.stop_cycle] if self.result.stop_cycle is not None else [])

    def write(self, cycle, address, data):
        self.writes.append((cycle, address, data))
        self.writes.sort()


# Stimulus

def synthesize(length, tones, noise, rng, valid=None, first_entry=0):
    """Return (valid, i, q) entries from first_entry up to length for tones given as
    (amplitude, cycles per sample, phase, first entry, last entry) plus complex Gaussian noise.
    With a valid pattern, the tones advance on valid entries only, as from a stalling source."""
    stim = []
    position = 0
    for n in range(first_entry, length):
        flag = 1 if valid is None else valid[n]
        value_i = rng.gauss(0.0, noise)
        value_q = rng.gauss(0.0, noise)
        time_index = n if valid is None else position
        for amplitude, freq, phase, first, last in tones:
            if first <= n < last:
                angle = 2.0 * math.pi * freq * time_index + phase
                value_i += amplitude * math.cos(angle)
                value_q += amplitude * math.sin(angle)
        sample_i = max(-2047, min(2047, int(math.floor(value_i + 0.5))))
        sample_q = max(-2047, min(2047, int(math.floor(value_q + 0.5))))
        stim.append((flag, sample_i, sample_q))
        position += flag
    return stim


def tone(amplitude, freq, phase=0.0, first=0, last=1 << 30):
    return (amplitude, freq, phase, first, last)


def clip_burst(segment, cycle, length, rng):
    """Overwrite the bus samples of cycles cycle .. cycle+length-1 with near full-scale ones."""
    for offset in range(length):
        entry = cycle + offset - FIRST_BUS_CYCLE
        sample_i = rng.choice((-1, 1)) * rng.randint(2010, 2047)
        sample_q = rng.choice((-1, 1)) * rng.randint(1500, 2047)
        if rng.random() < 0.5:
            sample_i, sample_q = sample_q, sample_i
        segment.stim[entry] = (1, sample_i, sample_q)


def gapped_valid(length, rng, gap_rate, longest_gap):
    """Return a valid pattern with about gap_rate of its entries low in gaps of 1 to longest_gap."""
    mean_gap = (longest_gap + 1) / 2.0
    mean_run = mean_gap * (1.0 - gap_rate) / gap_rate
    valid = []
    while len(valid) < length:
        valid += [1] * rng.randint(1, max(1, int(2 * mean_run) - 1))
        valid += [0] * rng.randint(1, longest_gap)
    return valid[:length]


# Segment checks and end

def close_segment(segment, reports, margin=END_MARGIN):
    """End the segment after its given number of queued or dropped reports."""
    segment.simulate()
    queues = sorted(segment.queue_cycles())
    if len(queues) < reports:
        raise RuntimeError("only %d reports queued, %d wanted" % (len(queues), reports))
    segment.end = queues[reports - 1] + margin
    del segment.stim[segment.end - FIRST_BUS_CYCLE:]
    segment.simulate(segment.end)
    check_margins(segment)
    return segment.result


def end_mid_dwell(segment, dwell, offset):
    """End the segment offset cycles after the start step of the given dwell."""
    segment.simulate()
    segment.end = segment.result.dwells[dwell].start + offset
    del segment.stim[segment.end - FIRST_BUS_CYCLE:]
    segment.simulate(segment.end)
    check_margins(segment)
    return segment.result


def check_margins(segment):
    result = segment.result
    steps = segment.step_cycles()
    writes = [] if segment.writes_near_steps else segment.writes
    for cycle, address, _ in writes:
        for step in steps:
            if abs(cycle - step) < WRITE_MARGIN:
                raise RuntimeError("write to 0x%02x at %d is %d cycles from the step at %d"
                                   % (address, cycle, abs(cycle - step), step))
    for start, end in segment.ready:
        for queue in segment.queue_cycles():
            for edge in (start, end):
                if abs(edge - queue) < READY_MARGIN:
                    raise RuntimeError("ready edge %d is near the report queued at %d"
                                       % (edge, queue))
    if result.fifo_left:
        raise RuntimeError("%d report words still queued at the end" % result.fifo_left)
    for queue in segment.queue_cycles():
        if segment.end - READY_MARGIN < queue < segment.end:
            raise RuntimeError("report queued at %d too close to the end %d" % (queue, segment.end))


def require(condition, text):
    if not condition:
        raise RuntimeError("case check failed: " + text)


def header_field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def dwell_measured(result):
    return [d.measured for d in result.dwells if d.end is not None]


def fa_steps(result):
    return [g for g in result.gains if g[1] != NO_TRIGGER]


def base_config(**overrides):
    """Return config writes of every programmable register, by register name."""
    values = {
        "FRAMES": 0,
        "DWELL_LENGTH": 3412,
        "SETTLE": 32,
        "GAIN_INIT": 32,
        "GAIN_LIMITS": (56 << 8) | 8,
        "GAIN_STEPS": (2 << 16) | (2 << 8) | 1,
        "TARGET_LOW": 0x010000,
        "TARGET_HIGH": 0x040000,
        "CLIP_LEVEL": 2000,
        "FAST_ATTACK": (4 << 8) | 16,
        "NOTCH_THRESHOLD": 20000,
        "HIST_CLIP_BIN": 200,
    }
    values.update(overrides)
    return [(getattr(model, name), data) for name, data in values.items()]


def channel_config(channels, settings):
    config = []
    for channel, (freq, decim) in enumerate(settings[:channels]):
        config.append((channel_freq(channel), freq_word(freq)))
        config.append((channel_decim(channel), decim))
    return config


# Cases

def case_workload(channels, progress):
    rng = random.Random(101)
    segment = Segment(channels)
    segment.config = base_config(FRAMES=2, DWELL_LENGTH=14000, SETTLE=64, GAIN_INIT=40) \
        + channel_config(channels, [(36 / 512, 3), (-0.2, 6), (0.3779, 4)])
    tones = [tone(350, 36 / 512), tone(600, -0.2, 1.0), tone(200, 0.3779, 2.0)]
    segment.stim = synthesize(48000, tones, 25.0, rng)

    # Clip bursts inside the first two dwells and in the last one's end processing
    segment.simulate()
    clip_burst(segment, segment.result.dwells[0].start + 5000, 12, rng)
    segment.simulate()
    clip_burst(segment, segment.result.dwells[1].frame_cycles[2][0] + 200, 10, rng)
    segment.simulate()
    clip_burst(segment, segment.result.dwells[2].end + 200, 8, rng)

    result = close_segment(segment, 3)
    require(len(fa_steps(result)) >= 2, "fast attack fires at least twice")
    require(all(d.config.frames == 4 for d in result.dwells[:3]), "four frames a dwell")
    return [segment]


def case_gain_steps(channels, progress):
    rng = random.Random(202)
    segment = Segment(channels)
    segment.config = base_config(FRAMES=1, DWELL_LENGTH=7000, SETTLE=48, GAIN_INIT=44,
                                 GAIN_LIMITS=(60 << 8) | 2,
                                 GAIN_STEPS=(3 << 16) | (2 << 8) | 2) \
        + channel_config(channels, [(0.05, 3), (-0.31, 5), (0.21, 6)])

    # Each dwell gets its own level, so the slow loop moves both ways
    length = 52000
    levels = [40, 900, 60, 700, 30, 300]
    segment.stim = synthesize(length, [], 20.0, rng)

    # Random register writes, each taking effect at the next start step
    random_writes = [
        lambda: (SETTLE, rng.choice((0, 1, 17, 100))),
        lambda: (CLIP_LEVEL, rng.randint(1900, 2047)),
        lambda: (FAST_ATTACK, (rng.randint(1, 6) << 8) | rng.choice((0, 5, 16, 40, 64, 100))),
        lambda: (GAIN_STEPS, (rng.randint(1, 3) << 16) | (rng.randint(0, 3) << 8)
                 | rng.randint(1, 4)),
        lambda: (TARGET_LOW, rng.randint(0x8000, 0x20000)),
        lambda: (TARGET_HIGH, rng.randint(0x30000, 0x60000)),
        lambda: (DWELL_LENGTH, rng.randint(3000, 8000)),
        lambda: (NOTCH_THRESHOLD, rng.randint(1000, 100000)),
        lambda: (HIST_CLIP_BIN, rng.randint(100, 255)),
        lambda: (channel_freq(rng.randrange(channels)), rng.randrange(1 << 24)),
        lambda: (channel_decim(rng.randrange(channels)), rng.randint(0, 7)),
        lambda: (rng.choice((0x00, 0x02, 0x0F, 0x10, 0x14, 0x26, 0x27, 0x30)),
                 rng.randrange(1 << 32)),
    ]

    dwells = 6
    for index in range(dwells):
        result = segment.simulate()
        dwell = result.dwells[index]
        progress("    placing steps in dwell %d from %d" % (index, dwell.start))
        first_entry = max(0, dwell.start - FIRST_BUS_CYCLE)
        level = levels[index]
        tones = [tone(level, 0.05, 0.3 * index), tone(level // 2, -0.31, 0.7 * index)]
        segment.stim[first_entry:] = synthesize(length, tones, 20.0, rng, None, first_entry)
        result = segment.simulate()
        dwell = result.dwells[index]

        # One burst inside a frame capture, then random ones
        frame = rng.randrange(len(dwell.frame_cycles))
        first, last = dwell.frame_cycles[frame]
        clip_burst(segment, first + rng.randint(20, 450), rng.randint(4, 12), rng)
        result = segment.simulate()
        dwell = result.dwells[index]
        for _ in range(rng.randint(1, 2)):
            low = dwell.start + dwell.config.settle + 10
            cycle = rng.randint(low, dwell.end + END_CYCLES - 60)
            # Skip bursts that would straddle the end cycle
            if cycle > dwell.end - 100 and cycle < dwell.end + 10:
                continue
            clip_burst(segment, cycle, rng.choice((4, 6, 9, 16)), rng)
            result = segment.simulate()
            dwell = result.dwells[index]

        # Register writes away from both start steps
        next_start = dwell.end + END_CYCLES
        writes = [random_writes[rng.randrange(len(random_writes))]() for _ in range(3)]
        if index == 1:
            writes.append((SETTLE, 0))
        for address, data in writes:
            cycle = rng.randint(dwell.start + WRITE_MARGIN, next_start - WRITE_MARGIN)
            segment.write(cycle, address, data)

    result = close_segment(segment, dwells)
    ended = [d for d in result.dwells if d.end is not None]
    require(any(d.result["slow_code"] > d.gain_at_end for d in ended), "slow loop steps up")
    require(any(d.result["slow_code"] < d.gain_at_end for d in ended), "slow loop steps down")
    require(len(fa_steps(result)) >= 6, "fast-attack steps inside dwells")
    require(sum(len(d.restarts) for d in result.dwells) >= 2, "steps during frame capture")
    return [segment]


def case_dwell_n1(channels, progress):
    rng = random.Random(303)
    segment = Segment(channels)
    segment.config = base_config(FRAMES=0, DWELL_LENGTH=3411, SETTLE=30) \
        + channel_config(channels, [(0.125, 3), (-0.0625, 4), (0.4, 5)])
    tones = [tone(500, 0.125), tone(300, -0.0625, 0.5), tone(150, 400 / 512)]
    segment.stim = synthesize(25000, tones, 15.0, rng)

    lengths = [3412, 3413, 1000, 5000]
    for index, value in enumerate(lengths):
        result = segment.simulate()
        segment.write(result.dwells[index].start + 1000, DWELL_LENGTH, value)

    result = close_segment(segment, 5)
    require(dwell_measured(result)[:5] == [3412, 3412, 3413, 3412, 5000], "dwell lengths")
    return [segment]


def case_dwell_n16(channels, progress):
    rng = random.Random(404)
    segment = Segment(channels)
    below = 15 * 2900 + 3412 - 1
    segment.config = base_config(FRAMES=4, DWELL_LENGTH=below, SETTLE=64) \
        + channel_config(channels, [(0.2, 6), (-0.35, 3), (0.01, 4)])
    tones = [tone(600, 0.2), tone(450, -0.35, 1.2), tone(250, 171.5 / 512, 0.4)]
    segment.stim = synthesize(2 * (below + 800) + 1000, tones, 30.0, rng)

    # The second dwell gets one sample above the minimum, and FRAMES 6 acting as 4
    result = segment.simulate()
    segment.write(result.dwells[0].start + 20000, DWELL_LENGTH, below + 2)
    segment.write(result.dwells[0].start + 20400, FRAMES, 6)

    result = close_segment(segment, 2)
    require(dwell_measured(result)[:2] == [below + 1, below + 2], "dwell lengths")
    require(all(d.config.frames == 16 for d in result.dwells[:2]), "sixteen frames")
    return [segment]


def case_burst(channels, progress):
    rng = random.Random(505)
    segment = Segment(channels)
    segment.config = base_config(FRAMES=0, DWELL_LENGTH=4000, SETTLE=40, GAIN_INIT=24,
                                 GAIN_LIMITS=(40 << 8) | 14,
                                 GAIN_STEPS=(3 << 16) | (2 << 8) | 1) \
        + channel_config(channels, [(0.1, 3), (0.3, 3), (-0.1, 3)])
    segment.stim = synthesize(14000, [tone(400, 0.1), tone(200, 0.3)], 20.0, rng)

    # A burst far longer than the window walks the gain down to GAIN_MIN
    result = segment.simulate()
    clip_burst(segment, result.dwells[0].start + 1200, 700, rng)

    result = close_segment(segment, 2)
    headers = [report[0] for report in result.reports]
    codes = [g[2] for g in fa_steps(result)]
    require(codes[-1] == 14 and result.floor_hits > 0, "fast attack reaches GAIN_MIN")
    require(header_field(headers[0], 28, 1) == 1, "floor bit in the first header")
    require(header_field(headers[1], 28, 1) == 0, "floor bit cleared once reported")
    return [segment]


def case_end_clip(channels, progress):
    rng = random.Random(606)
    segment = Segment(channels)
    segment.config = base_config(FRAMES=0, DWELL_LENGTH=3500, SETTLE=20, GAIN_INIT=30,
                                 GAIN_LIMITS=(50 << 8) | 4) \
        + channel_config(channels, [(0.02, 5), (0.25, 3), (-0.4, 6)])
    segment.stim = synthesize(18000, [tone(100, 0.02), tone(60, 0.25)], 10.0, rng)

    # Clipping during end processing, then across the next start step
    result = segment.simulate()
    clip_burst(segment, result.dwells[0].end + 50, 150, rng)
    result = segment.simulate()
    clip_burst(segment, result.dwells[1].end + END_CYCLES - 12, 40, rng)

    result = close_segment(segment, 3)
    first, second = result.dwells[0], result.dwells[1]
    require(first.fa_in_end and first.result["slow_code"] > first.gain_at_end,
            "slow loop would raise the gain")
    require(second.gain_applied < first.gain_at_end, "start step applies the lower code")
    return [segment]


def case_split_frame(channels, progress):
    rng = random.Random(707)
    segment = Segment(channels)
    segment.config = base_config(FRAMES=2, DWELL_LENGTH=12112, SETTLE=64,
                                 NOTCH_THRESHOLD=2000) \
        + channel_config(channels, [(100 / 512, 3), (0.0, 4), (-0.25, 5)])
    segment.stim = synthesize(30000, [tone(700, 100 / 512, 0.3)], 12.0, rng)

    # A short burst in the middle of the second frame's capture
    result = segment.simulate()
    first, _ = result.dwells[0].frame_cycles[1]
    clip_burst(segment, first + 256, 6, rng)

    result = close_segment(segment, 2)
    dwell = result.dwells[0]
    require(len(dwell.restarts) == 1, "the partial frame restarts")
    require([k for k, _ in dwell.result["blockers"]] == [100], "one notch on bin 100")
    return [segment]


def case_gaps(channels, progress):
    rng = random.Random(808)
    segment = Segment(channels)
    segment.config = base_config(FRAMES=1, DWELL_LENGTH=6400, SETTLE=2500) \
        + channel_config(channels, [(-0.15, 4), (0.33, 3), (0.05, 6)])
    length = 40000
    valid = gapped_valid(length, rng, 0.25, 20)
    segment.stim = synthesize(length, [tone(500, -0.15), tone(350, 0.33, 0.2)], 20.0, rng,
                              valid)

    # Put junk, some of it above the clip level, on the bus while smp_valid is low
    for entry, (flag, _, _) in enumerate(segment.stim):
        if not flag:
            segment.stim[entry] = (0, rng.randint(-2048, 2047), rng.randint(-2048, 2047))

    # A step just after the first frame is captured freezes the capture through its transform
    result = segment.simulate()
    _, last = result.dwells[0].frame_cycles[0]
    cycle = last + 3
    while not segment.stim[cycle - FIRST_BUS_CYCLE][0]:
        cycle += 1
    clip_burst(segment, cycle, 5, rng)

    result = close_segment(segment, 2)
    dwell = result.dwells[0]
    require(dwell.frame_starts == [0, 2900], "frame starts count measured samples")
    require(dwell.frame_cycles[1][0] - dwell.frame_cycles[0][1] > 2500 + 2900,
            "the freeze holds the capture")
    return [segment]


def case_backpressure(channels, progress):
    rng = random.Random(909)
    segment = Segment(channels)
    segment.config = base_config(FRAMES=0, DWELL_LENGTH=3412, SETTLE=16) \
        + channel_config(channels, [(0.3, 3), (-0.2, 3), (0.45, 3)])
    segment.stim = synthesize(30000, [tone(450, 0.3), tone(300, -0.2)], 20.0, rng)

    # Hold ready low across four dwell ends, then stop the sequencer
    result = segment.simulate()
    queues = sorted(segment.queue_cycles())
    segment.ready = [(500, queues[3] + 300)]
    result = segment.simulate()
    segment.write(result.dwells[5].start + 1500, CONTROL, 0)

    result = close_segment(segment, 6)
    headers = [report[0] for report in result.reports]
    require(len(result.dropped) == 2, "two reports dropped")
    require([header_field(h, 40, 16) for h in headers] == [0, 1, 4, 5], "received dwells")
    require(header_field(headers[2], 20, 8) == 2, "drop count in the next header")
    require(result.stop_cycle is not None, "sequencer stops")
    return [segment]


def case_smp_reset(channels, progress):
    rng = random.Random(1010)

    # A reset in the middle of the second dwell
    first = Segment(channels)
    first.config = base_config(FRAMES=0, DWELL_LENGTH=5000, SETTLE=32) \
        + channel_config(channels, [(0.07, 3), (-0.3, 4), (0.2, 5)])
    first.stim = synthesize(12000, [tone(800, 0.07), tone(300, -0.3)], 25.0, rng)
    result = end_mid_dwell(first, 1, 2500)
    require(len(result.reports) == 1, "one report before the reset")

    # A fresh run from reset configuration
    second = Segment(channels)
    second.config = base_config(FRAMES=0, DWELL_LENGTH=4000, SETTLE=32, GAIN_INIT=28) \
        + channel_config(channels, [(0.07, 3), (-0.3, 4), (0.2, 5)])
    second.stim = synthesize(12000, [tone(600, 0.07), tone(300, -0.3)], 25.0, rng)
    close_segment(second, 2)
    return [first, second]


def case_handshake(channels, progress):
    rng = random.Random(1111)
    segment = Segment(channels)
    segment.config = base_config(FRAMES=0, DWELL_LENGTH=3412, SETTLE=24) \
        + channel_config(channels, [(0.15, 3), (-0.15, 4), (0.3, 5)])
    segment.stim = synthesize(10000, [tone(500, 0.15), tone(200, -0.15)], 20.0, rng)
    result = segment.simulate()
    segment.write(result.dwells[0].start + 1200, TARGET_HIGH, 0x020000)
    segment.write(result.dwells[0].start + 1600, NOTCH_THRESHOLD, 50000)
    close_segment(segment, 2)
    return [segment]


def results_differ(segment, index, cycle):
    """Tell whether landing write index in another cycle changes a strobe or a report."""
    other = Segment(segment.channels)
    other.config = segment.config
    other.stim = segment.stim
    other.ready = segment.ready
    other.writes = list(segment.writes)
    _, address, data = other.writes[index]
    other.writes[index] = (cycle, address, data)
    other.writes.sort()
    other.simulate(segment.end)
    return (other.result.gains != segment.result.gains
            or other.result.reports != segment.result.reports)


def case_write_at_start(channels, progress):
    rng = random.Random(1313)
    segment = Segment(channels)
    segment.writes_near_steps = True
    segment.config = base_config(FRAMES=0, DWELL_LENGTH=3412, SETTLE=32) \
        + channel_config(channels, [(0.11, 3), (-0.27, 4), (0.31, 5)])
    tones = [tone(500, 0.11), tone(250, -0.27, 0.4), tone(150, 0.31, 1.1)]
    segment.stim = synthesize(36000, tones, 20.0, rng)

    # One write a start step, landing in the cycle before, the cycle of, or the cycle after it
    plan = [
        (1, -1, SETTLE, 160),
        (2, 0, DWELL_LENGTH, 3700),
        (3, 1, SETTLE, 8),
        (4, 0, channel_freq(0), freq_word(-0.27)),
        (5, 1, DWELL_LENGTH, 3412),
        (6, 0, CONTROL, 0),
    ]
    for dwell, offset, address, data in plan:
        result = segment.simulate()
        segment.write(result.dwells[dwell].start + offset, address, data)

    # RUN again in mid-dwell, then cleared so that it lands in cycle e + 639
    result = segment.simulate()
    segment.write(result.dwells[6].start + 1500, CONTROL, 1)
    result = segment.simulate()
    segment.write(result.dwells[6].end + END_CYCLES - 1, CONTROL, 0)

    result = close_segment(segment, 7)
    dwells = result.dwells
    require([d.config.settle for d in dwells[:7]] == [32, 160, 160, 160, 8, 8, 8],
            "SETTLE from the step that the write lands at")
    require([d.config.dwell_length for d in dwells[:7]]
            == [3412, 3412, 3700, 3700, 3700, 3700, 3412],
            "DWELL_LENGTH from the step that the write lands at")
    require([d.config.channel_freq[0] for d in dwells[3:5]] == [freq_word(0.11), freq_word(-0.27)],
            "CH_FREQ from the step that the write lands at")
    require(len(dwells) == 7 and result.stop_cycle == dwells[6].end + END_CYCLES,
            "RUN cleared in the start cycle stops the sequencer one dwell later")

    # Every write must change the result when it lands on the other side of its step's
    # last cycle: the start cycle for the working copies, the cycle before it for RUN
    steps = [d.start for d in dwells] + [result.stop_cycle]
    for index, (cycle, address, _) in enumerate(segment.writes):
        near = [s for s in steps if abs(cycle - s) <= 1]
        if not near:
            continue
        last = near[0] - 1 if address == CONTROL else near[0]
        moved = last + 1 if cycle <= last else last
        require(results_differ(segment, index, moved),
                "write to 0x%02x at %d gives another result at %d" % (address, cycle, moved))
        progress("    write to 0x%02x lands at %+d from the step at %d, %s"
                 % (address, cycle - near[0], near[0],
                    "taken by it" if cycle <= last else "taken by the next"))
    return [segment]


def add_tone(stim, amplitude, freq, phase, first_entry=0, last_entry=None):
    """Add one rounded tone to existing entries, advancing on every entry."""
    last_entry = len(stim) if last_entry is None else last_entry
    for n in range(first_entry, last_entry):
        flag, sample_i, sample_q = stim[n]
        angle = 2.0 * math.pi * freq * n + phase
        sample_i += int(math.floor(amplitude * math.cos(angle) + 0.5))
        sample_q += int(math.floor(amplitude * math.sin(angle) + 0.5))
        stim[n] = (flag, max(-2047, min(2047, sample_i)), max(-2047, min(2047, sample_q)))


def frame_powers(stim, first_cycle):
    """Return the bin powers of the gap-free frame captured from bus cycle first_cycle."""
    points = [None] * model.FRAME_POINTS
    first_entry = first_cycle - FIRST_BUS_CYCLE
    for n in range(model.FRAME_POINTS):
        _, sample_i, sample_q = stim[first_entry + n]
        points[model.BIT_REVERSE_9[n]] = (sample_i, sample_q)
    return model.fft_bin_powers(points)


def case_bist(channels, progress):
    rng = random.Random(1212)
    segment = Segment(channels)
    segment.config = base_config(FRAMES=0, DWELL_LENGTH=3412, SETTLE=24) \
        + channel_config(channels, [(0.4, 3), (-0.05, 4), (0.1, 5)])

    # Six tones on bin centres whose order by power differs from their order by bin. The
    # weakest lies at the highest bin, so it arrives after the fourth strongest.
    blockers = [(37, 220), (88, 330), (161, 260), (240, 420), (410, 180)]
    tied_bin, tied_amplitude = 333, 330
    tones = [tone(amplitude, k / 512.0, 0.9 * k) for k, amplitude in blockers]
    segment.stim = synthesize(10000, tones, 20.0, rng)
    result = segment.simulate()
    first, _ = result.dwells[0].frame_cycles[0]
    require(all(flag for flag, _, _ in segment.stim), "no gaps")

    # Turn the phase of the tone on bin 333 until the first frame gives it the power of bin 88
    frame_entries = (first - FIRST_BUS_CYCLE, first - FIRST_BUS_CYCLE + model.FRAME_POINTS)
    base = list(segment.stim)
    found = None
    for step in range(4096):
        phase = 2.0 * math.pi * step / 4096
        trial = list(base)
        add_tone(trial, tied_amplitude, tied_bin / 512.0, phase, *frame_entries)
        powers = frame_powers(trial, first)
        if powers[tied_bin] == powers[88]:
            found = phase
            break
    require(found is not None, "a phase ties bins 88 and 333")
    progress("    bins 88 and 333 tie at power %d, phase step %d" % (powers[88], step))
    segment.stim = base
    add_tone(segment.stim, tied_amplitude, tied_bin / 512.0, found)

    result = close_segment(segment, 2)
    dwell = result.dwells[0]
    sums = dwell.bin_sums
    peaks = [k for k in range(model.FRAME_POINTS) if sums[k] > sums[k - 1]
             and sums[k] >= sums[(k + 1) % model.FRAME_POINTS]
             and sums[k] > dwell.config.notch_threshold]
    require(peaks == [37, 88, 161, 240, 333, 410], "six blockers in the first dwell")
    ranked = [k for k, _ in dwell.result["blockers"]]
    require(ranked == [240, 88, 333, 161], "notches ranked by power, lower bin first on a tie")
    require(not fa_steps(result), "no fast attack")
    return [segment]


def case_first_bin_blocker(channels, progress):
    rng = random.Random(1414)
    segment = Segment(channels)
    segment.config = base_config(FRAMES=0, DWELL_LENGTH=3412, SETTLE=32) \
        + channel_config(channels, [(0.0, 3), (0.2, 4), (-0.1, 5)])

    # A constant offset puts the only blocker of the first dwell on bin 0, whose neighbours
    # are bins 511 and 1. The second dwell adds a stronger tone on bin 300.
    segment.stim = synthesize(12000, [tone(300, 0.0, -0.3)], 20.0, rng)
    result = segment.simulate()
    second = result.dwells[1].start - FIRST_BUS_CYCLE
    segment.stim[second:] = synthesize(12000, [tone(200, 0.0, 0.8), tone(600, 300 / 512, 0.4)],
                                       20.0, rng, None, second)

    result = close_segment(segment, 2)
    first, later = result.dwells[0], result.dwells[1]
    require([k for k, _ in first.result["blockers"]] == [0], "one blocker on bin 0")
    require([k for k, _ in later.result["blockers"]] == [300, 0], "bin 0 ranked behind bin 300")
    require(result.gains[1][3] == 0x1 and result.gains[2][3] == 0x3, "notch enables of bin 0")
    require(not fa_steps(result), "no fast attack")
    progress("    bin 0 averaged power %d and %d" % (first.result["blockers"][0][1],
                                                     later.result["blockers"][1][1]))
    return [segment]


def crest_quotient(dwell):
    """Return the crest factor before saturation, as the divider forms it."""
    top = 8 * (dwell.result["peak"] + 1)
    return 16 * top * top // dwell.result["mean"]


def case_crest_saturation(channels, progress):
    rng = random.Random(1515)
    segment = Segment(channels)
    segment.config = base_config(FRAMES=0, DWELL_LENGTH=4096, SETTLE=32) \
        + channel_config(channels, [(0.05, 3), (-0.2, 4), (0.3, 5)])
    segment.stim = synthesize(14000, [], 3.0, rng)

    # One sample in the top histogram bin a dwell, below the clip level, over a quiet input
    spike = (1400, 1300)
    result = segment.simulate()
    for dwell in result.dwells[:2]:
        entry = dwell.start + dwell.config.settle + 1000 - FIRST_BUS_CYCLE
        segment.stim[entry] = (1,) + spike

    # Trim one sample of the second dwell so that its mean power is 1024, which puts the
    # crest factor exactly at 2^16 before saturation
    result = segment.simulate()
    dwell = result.dwells[1]
    entry = dwell.start + dwell.config.settle + 2000 - FIRST_BUS_CYCLE
    _, trim_i, trim_q = segment.stim[entry]
    rest = dwell.power - trim_i * trim_i - trim_q * trim_q
    wanted = 1024 * dwell.measured - rest
    value = math.isqrt(wanted - 1) + 1
    require(value * value < wanted + dwell.measured and value < 2000, "trim sample fits")
    segment.stim[entry] = (1, value, 0)

    result = close_segment(segment, 2)
    quotients = [crest_quotient(d) for d in result.dwells[:2]]
    require(all(d.result["peak"] == 255 for d in result.dwells[:2]), "peak in bin 255")
    require(result.dwells[1].result["mean"] == 1024 and quotients[1] == 1 << 16,
            "second dwell at 2^16")
    require(all((1 << 16) <= q < (1 << 24) for q in quotients),
            "crest above 16 bits, within the divider's 24-bit quotient")
    require(all(d.result["crest"] == 65535 for d in result.dwells[:2]), "crest saturates")
    require(not fa_steps(result), "no fast attack")
    progress("    crest before saturation %s, mean power %s"
             % (quotients, [d.result["mean"] for d in result.dwells[:2]]))
    return [segment]


CASES = [
    ("workload", case_workload,
     "Sustained traffic at full rate, four frames a dwell, three dwells, clip bursts "
     "that fire fast attack."),
    ("gain_steps", case_gain_steps,
     "Random clip bursts give fast-attack steps inside dwells, some during frame capture, "
     "with random register writes between start steps."),
    ("dwell_n1", case_dwell_n1,
     "One frame a dwell with DWELL_LENGTH 3411, 3412, 3413, 1000 and 5000 in successive "
     "dwells."),
    ("dwell_n16", case_dwell_n16,
     "Sixteen frames a dwell with DWELL_LENGTH one below and one above the minimum of "
     "46,912 samples, the second dwell with FRAMES 6."),
    ("burst", case_burst,
     "A clipping burst longer than the window walks the gain down to GAIN_MIN, and the "
     "floor bit appears in the next header."),
    ("end_clip", case_end_clip,
     "Clipping during end processing, where the start step applies the lower code, and "
     "clipping across a start step."),
    ("split_frame", case_split_frame,
     "A tone on bin 100 with a fast-attack step in the middle of a frame capture."),
    ("gaps", case_gaps,
     "Gaps in smp_valid with junk data and a long freeze during a transform."),
    ("backpressure", case_backpressure,
     "rpt_ready low across four dwell ends, two reports dropped, then RUN cleared."),
    ("smp_reset", case_smp_reset,
     "A rst_smp_n pulse in the middle of a dwell, then a fresh run."),
    ("handshake", case_handshake,
     "A short run with two register writes, for the register-port reset checks."),
    ("write_at_start", case_write_at_start,
     "Register writes that land in the cycle before, the cycle of, or the cycle after a start "
     "step, and RUN cleared in the start cycle and in the cycle before it."),
    ("bist", case_bist,
     "Two dwells after a BIST with RUN written during the test, and six blockers "
     "whose order by power differs from their order by bin, two of them of equal power."),
    ("first_bin_blocker", case_first_bin_blocker,
     "A constant offset gives a blocker on bin 0 alone, then behind a stronger one on "
     "bin 300."),
    ("crest_saturation", case_crest_saturation,
     "One sample in the top histogram bin over a quiet input gives a crest factor above 16 "
     "bits, which must saturate. The second dwell lies exactly at 2^16."),
]


# Case files

def write_hex(path, entries, digits):
    lines = ["%x" % len(entries)] + ["%0*x" % (digits, entry) for entry in entries]
    path.write_text("\n".join(lines) + "\n")


def write_segment(folder, segment):
    folder.mkdir(parents=True, exist_ok=True)
    result = segment.result
    write_hex(folder / "config.hex", [(a << 32) | d for a, d in segment.config], 10)
    stim = [(valid << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF) for valid, i, q in segment.stim]
    write_hex(folder / "stim.hex", stim, 8)
    write_hex(folder / "writes.hex", [(c << 40) | (a << 32) | d for c, a, d in segment.writes],
              18)
    write_hex(folder / "ready.hex", [(s << 32) | e for s, e in segment.ready], 16)
    write_hex(folder / "gain.hex", [model.encode_gain(g) for g in result.gains], 36)
    write_hex(folder / "reports.hex", [w for report in result.reports for w in report], 16)
    write_hex(folder / "run.hex", [segment.end, segment.reset_cfg], 8)


def describe(segment):
    result = segment.result
    dwells = [d for d in result.dwells if d.end is not None]
    return ("end %d, %d dwells, %d strobes (%d fast attack), %d reports received, "
            "%d dropped" % (segment.end, len(dwells), len(result.gains),
                            len(fa_steps(result)), len(result.reports), len(result.dropped)))


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--channels", type=int, default=1)
    parser.add_argument("--only", help="comma-separated case names")
    args = parser.parse_args()

    def progress(text):
        print(text, flush=True)

    out = Path(args.out)
    wanted = args.only.split(",") if args.only else [name for name, _, _ in CASES]
    rows = []
    for name, build, text in CASES:
        if name not in wanted:
            continue
        started = time.time()
        progress("%s:" % name)
        segments = build(args.channels, progress)
        folder = out / name
        if folder.exists():
            shutil.rmtree(folder)
        cycles = 0
        for index, segment in enumerate(segments):
            write_segment(folder / ("seg%d" % index), segment)
            progress("  seg%d: %s" % (index, describe(segment)))
            cycles += segment.end
        (folder / "README.rst").write_text(
            "%s\n%s\n\n%s\n\nGenerated by ``model/gen_cases.py`` for ``CHANNELS`` = %d. "
            "Do not edit.\n" % (name, "=" * len(name), text, args.channels))
        rows.append((name, len(segments), cycles))
        progress("  done in %.1f s" % (time.time() - started))
    progress("%d clk_smp cycles in all" % sum(row[2] for row in rows))
    if not args.only:
        write_index(out, rows, args.channels)
    return 0


def write_index(out, rows, channels):
    width = max(len(name) for name, _, _ in rows) + 4
    rule = "=" * width + "  ========  =======\n"
    lines = [
        "Testbench cases\n",
        "===============\n",
        "\n",
        "Every folder here is generated by ``model/gen_cases.py`` (``make cases``) from fixed\n",
        "seeds, for ``CHANNELS`` = %d. Do not edit the files by hand. If you change the model,\n"
        % channels,
        "the specification or ``CHANNELS``, regenerate them all and commit the result.\n",
        "Each folder has a ``README.rst`` that says what the case exercises.\n",
        "\n",
        "The file formats are described in the verification guide (``doc/verification.rst``)\n",
        "and the time base in the model guide (``doc/model.rst``).\n",
        "\n",
        rule,
        "%-*s  Segments  Cycles\n" % (width, "Case"),
        rule,
    ]
    for name, segments, cycles in rows:
        lines.append("%-*s  %8d  %7d\n" % (width, "``%s``" % name, segments, cycles))
    lines.append("%-*s  %8s  %7d\n" % (width, "total", "", sum(row[2] for row in rows)))
    lines.append(rule)
    (out / "README.rst").write_text("".join(lines))


if __name__ == "__main__":
    sys.exit(main())

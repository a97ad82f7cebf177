#!/usr/bin/env python3
"""Pointer-AGC reference model"""

import argparse
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sine_tables import SineTables  # noqa: E402

# Register map
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
DWELL_LENGTH = 0x03
FRAMES = 0x04
SETTLE = 0x05
GAIN_INIT = 0x06
GAIN_LIMITS = 0x07
GAIN_STEPS = 0x08
TARGET_LOW = 0x09
TARGET_HIGH = 0x0A
CLIP_LEVEL = 0x0B
FAST_ATTACK = 0x0C
NOTCH_THRESHOLD = 0x0D
HIST_CLIP_BIN = 0x0E
CH_FREQ_BASE = 0x20
CH_DECIM_BASE = 0x21

WRITABLE = {
    CONTROL: (0x1, 0),
    DWELL_LENGTH: (0xFFFFFF, 16384),
    FRAMES: (0x7, 0),
    SETTLE: (0xFFFF, 64),
    GAIN_INIT: (0x3F, 32),
    GAIN_LIMITS: (0x3F3F, 0x3F00),
    GAIN_STEPS: (0x3F3F3F, 0x060201),
    TARGET_LOW: (0xFFFFFF, 0x010000),
    TARGET_HIGH: (0xFFFFFF, 0x040000),
    CLIP_LEVEL: (0xFFF, 2000),
    FAST_ATTACK: (0x7F7F, 0x0410),
    NOTCH_THRESHOLD: (0xFFFFFFFF, 0x00010000),
    HIST_CLIP_BIN: (0xFF, 240),
}
CHANNEL_REGISTERS = {
    0: (0xFFFFFF, 0),
    1: (0x7, 3),
}

MAX_CHANNELS = 3
FRAME_POINTS = 512
FRAME_SPACING = 2900
LAST_FRAME_MARGIN = 3412
END_CYCLES = 640
FIFO_WORDS = 16
REPORT_WORDS = 8
REPORT_TAG = 0xA5
FIFO_OFFER_DELAY = 2
FIRST_START = -2
FIRST_BUS_CYCLE = 3
CIC_BITS = 38
CIC_MASK = (1 << CIC_BITS) - 1

SINE = SineTables()
SINE_TABLE, COSINE_TABLE = SINE.full_tables()


def round_half_up(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


def clamp_signed(value, bits):
    return max(-(1 << (bits - 1)), min(value, (1 << (bits - 1)) - 1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BIT_REVERSE_9 = [bit_reverse(n, 9) for n in range(FRAME_POINTS)]


class RegisterFile:
    """Programmed register values as the units see them."""

    def __init__(self, channels):
        self.channels = channels
        self.values = {address: reset for address, (_, reset) in WRITABLE.items()}
        for channel in range(channels):
            for offset, (_, reset) in CHANNEL_REGISTERS.items():
                self.values[CH_FREQ_BASE + 2 * channel + offset] = reset

    def write(self, address, data):
        if address in WRITABLE:
            self.values[address] = data & WRITABLE[address][0]
            return
        if CH_FREQ_BASE <= address < CH_FREQ_BASE + 2 * self.channels:
            offset = (address - CH_FREQ_BASE) & 1
            self.values[address] = data & CHANNEL_REGISTERS[offset][0]

    def __getitem__(self, address):
        return self.values.get(address, 0)


class WorkingConfig:
    """Copies of the registers taken at a start step."""

    def __init__(self, registers, channels):
        self.dwell_length = registers[DWELL_LENGTH]
        self.frames_log2 = min(registers[FRAMES], 4)
        self.frames = 1 << self.frames_log2
        self.settle = max(registers[SETTLE], 1)
        self.gain_min = registers[GAIN_LIMITS] & 0x3F
        self.gain_max = (registers[GAIN_LIMITS] >> 8) & 0x3F
        self.slow_up = registers[GAIN_STEPS] & 0x3F
        self.slow_down = (registers[GAIN_STEPS] >> 8) & 0x3F
        self.fa_step = (registers[GAIN_STEPS] >> 16) & 0x3F
        self.target_low = registers[TARGET_LOW]
        self.target_high = registers[TARGET_HIGH]
        self.clip_level = registers[CLIP_LEVEL]
        window = registers[FAST_ATTACK] & 0x7F
        self.fa_window = 64 if window == 0 or window > 64 else window
        self.fa_threshold = (registers[FAST_ATTACK] >> 8) & 0x7F
        self.notch_threshold = registers[NOTCH_THRESHOLD]
        self.hist_clip_bin = registers[HIST_CLIP_BIN]
        self.channel_freq = []
        self.channel_decim = []
        for channel in range(channels):
            self.channel_freq.append(registers[CH_FREQ_BASE + 2 * channel])
            decim = registers[CH_DECIM_BASE + 2 * channel]
            self.channel_decim.append(min(max(decim, 3), 6))


class Channel:
    """NCO, mixer, order-4 CIC and power integrator of one narrowband channel."""

    def __init__(self, freq, decim_log2):
        self.freq = freq
        self.decim_log2 = decim_log2
        self.rate = 1 << decim_log2
        self.phase = 0
        self.integrators = [[0, 0, 0, 0], [0, 0, 0, 0]]
        self.combs = [[0, 0, 0, 0], [0, 0, 0, 0]]
        self.count = 0
        self.power = 0

    def sample(self, i, q, measured):
        # Mix with the phase before this sample's advance
        if measured:
            index = self.phase >> 10
            cosine = COSINE_TABLE[index]
            sine = SINE_TABLE[index]
            mixed_i = round_half_up(i * cosine + q * sine, 11)
            mixed_q = round_half_up(q * cosine - i * sine, 11)
            self._integrate((mixed_i, mixed_q))
        self.phase = (self.phase + self.freq) & 0xFFFFFF

    def _integrate(self, mixed):
        # Update every integrator from the previous values at once
        for part in range(2):
            i1, i2, i3, i4 = self.integrators[part]
            self.integrators[part] = [(i1 + mixed[part]) & CIC_MASK, (i2 + i1) & CIC_MASK,
                                      (i3 + i2) & CIC_MASK, (i4 + i3) & CIC_MASK]
        self.count += 1
        if self.count < self.rate:
            return
        self.count = 0

        # Run the comb section at the decimated rate
        results = []
        for part in range(2):
            stage = self.integrators[part][3]
            previous = self.combs[part]
            for k in range(4):
                difference = (stage - previous[k]) & CIC_MASK
                previous[k] = stage
                stage = difference
            scaled = round_half_up(to_signed(stage, CIC_BITS), 4 * self.decim_log2)
            results.append(clamp_signed(scaled, 14))
        self.power = saturate(self.power + results[0] * results[0] + results[1] * results[1], 40)


def fft_bin_powers(points):
    """Transform one frame held in bit-reversed order and return the 512 bin powers."""
    data_i = [p[0] for p in points]
    data_q = [p[1] for p in points]
    powers = [0] * FRAME_POINTS
    for stage in range(9):
        span = 1 << stage
        last = stage == 8
        for j in range(FRAME_POINTS):
            if j & span:
                continue
            k = (j & (span - 1)) << (8 - stage)
            cosine = COSINE_TABLE[k << 5]
            sine = SINE_TABLE[k << 5]
            a_i = data_i[j]
            a_q = data_q[j]
            b_i = data_i[j + span]
            b_q = data_q[j + span]
            t_i = round_half_up(b_i * cosine + b_q * sine, 11)
            t_q = round_half_up(b_q * cosine - b_i * sine, 11)
            upper_i = round_half_up(a_i + t_i, 1)
            upper_q = round_half_up(a_q + t_q, 1)
            lower_i = round_half_up(a_i - t_i, 1)
            lower_q = round_half_up(a_q - t_q, 1)
            if last:
                powers[j] = upper_i * upper_i + upper_q * upper_q
                powers[j + span] = lower_i * lower_i + lower_q * lower_q
            else:
                data_i[j] = upper_i
                data_q[j] = upper_q
                data_i[j + span] = lower_i
                data_q[j + span] = lower_q
    return powers


def histogram_bin(i, q):
    magnitude_i = abs(i)
    magnitude_q = abs(q)
    estimate = max(magnitude_i, magnitude_q) + (min(magnitude_i, magnitude_q) >> 1)
    return min(estimate >> 3, 255)


def blocker_search(sums, frames_log2, threshold):
    """Return up to four (bin, averaged power) blockers, largest first."""
    power = [value >> frames_log2 for value in sums]
    found = []
    for k in range(FRAME_POINTS):
        left = power[(k - 1) % FRAME_POINTS]
        right = power[(k + 1) % FRAME_POINTS]
        if power[k] > left and power[k] >= right and power[k] > threshold:
            found.append((power[k], k))
    found.sort(key=lambda item: (-item[0], item[1]))
    return [(k, value) for value, k in found[:4]]


class Dwell:
    """Measurements of one dwell, from its start step to its report."""

    def __init__(self, index, start, config, channels, gain_applied):
        self.index = index
        self.start = start
        self.config = config
        self.gain_applied = gain_applied
        self.end = None
        self.measured = 0
        self.power = 0
        self.clip_count = 0
        self.channels = [Channel(config.channel_freq[c], config.channel_decim[c])
                         for c in range(channels)]
        self.histogram = [0] * 256
        self.frame = 0
        self.frame_start = 0
        self.frame_points = [None] * FRAME_POINTS
        self.frame_fill = 0
        self.frame_starts = []
        self.frame_cycles = []
        self.frame_capture_cycle = None
        self.restarts = []
        self.bin_sums = None
        self.fa_steps = 0
        self.fa_in_end = False
        self.gain_at_end = None
        self.result = None

    @property
    def target(self):
        """Measured samples that end the dwell, known once its last frame is captured."""
        if self.frame < self.config.frames:
            return None
        return max(self.config.dwell_length, self.frame_starts[-1] + LAST_FRAME_MARGIN)

    def measure(self, cycle, i, q):
        config = self.config
        index = self.measured
        self.measured += 1

        # Wideband power and clip count
        self.power = saturate(self.power + i * i + q * q, 40)
        if abs(i) >= config.clip_level or abs(q) >= config.clip_level:
            self.clip_count = saturate(self.clip_count + 1, 24)

        # Histogram
        self.histogram[histogram_bin(i, q)] += 1

        # Frame capture
        if self.frame < config.frames and index >= self.frame_start:
            sample = index - self.frame_start
            if sample == 0:
                self.frame_capture_cycle = cycle
            self.frame_points[BIT_REVERSE_9[sample]] = (i, q)
            self.frame_fill = sample + 1
            if self.frame_fill == FRAME_POINTS:
                self._transform(cycle)

        # End of the dwell
        target = self.target
        return target is not None and self.measured >= target

    def _transform(self, cycle):
        powers = fft_bin_powers(self.frame_points)
        if self.bin_sums is None:
            self.bin_sums = powers
        else:
            self.bin_sums = [saturate(old + new, 32) for old, new in zip(self.bin_sums, powers)]
        self.frame_starts.append(self.frame_start)
        self.frame_cycles.append((self.frame_capture_cycle, cycle))
        self.frame += 1
        self.frame_start += FRAME_SPACING
        self.frame_fill = 0

    def restart_partial_frame(self, cycle):
        if 0 < self.frame_fill < FRAME_POINTS:
            self.restarts.append((cycle, self.frame, self.frame_fill))
            self.frame_start = self.measured
            self.frame_fill = 0

    def finish(self, gain_code):
        """Compute the end-processing results from the dwell's final measurements."""
        config = self.config
        self.gain_at_end = gain_code
        mean = saturate(self.power // self.measured, 24) if self.measured else 0
        peak = max((b for b in range(256) if self.histogram[b]), default=0)
        top = 8 * (peak + 1)
        crest = 65535 if mean == 0 else saturate(16 * top * top // mean, 16)
        hist_clip = saturate(sum(self.histogram[config.hist_clip_bin:]), 16)
        if mean > config.target_high:
            next_code = max(gain_code - config.slow_down, config.gain_min)
        elif mean < config.target_low:
            next_code = min(gain_code + config.slow_up, config.gain_max)
        else:
            next_code = gain_code
        blockers = blocker_search(self.bin_sums, config.frames_log2, config.notch_threshold)
        self.result = {
            "mean": mean,
            "crest": crest,
            "peak": peak,
            "hist_clip": hist_clip,
            "slow_code": next_code,
            "blockers": blockers,
        }


def notch_outputs(blockers):
    words = [0, 0, 0, 0]
    enable = 0
    for slot, (k, _) in enumerate(blockers):
        words[slot] = (k << 3) & 0xFFF
        enable |= 1 << slot
    return words, enable


def report_words(dwell, floor_hit, drops):
    result = dwell.result
    blockers = result["blockers"]
    header = (REPORT_TAG << 56) | ((dwell.index & 0xFFFF) << 40) \
        | ((dwell.gain_applied & 0x3F) << 34) | (dwell.config.frames << 29) \
        | ((1 if floor_hit else 0) << 28) | (saturate(drops, 8) << 20) \
        | (len(blockers) << 17) | saturate(dwell.fa_steps, 16)
    powers = [channel.power for channel in dwell.channels] + [0] * MAX_CHANNELS
    notch_fields = []
    for slot in range(4):
        if slot < len(blockers):
            k, value = blockers[slot]
            notch_fields.append((k << 23) | saturate(value, 23))
        else:
            notch_fields.append(0)
    return [
        header,
        (dwell.power << 24) | saturate(dwell.measured, 24),
        (result["mean"] << 40) | (result["crest"] << 24) | (result["peak"] << 16)
        | result["hist_clip"],
        (dwell.clip_count << 40) | powers[0],
        ((dwell.gain_at_end & 0x3F) << 40) | powers[1],
        powers[2],
        (notch_fields[0] << 32) | notch_fields[1],
        (notch_fields[2] << 32) | notch_fields[3],
    ]


class ReportFifo:
    """Word-level report FIFO against the receiver's ready pattern."""

    def __init__(self, ready_intervals):
        self.low = sorted(ready_intervals)
        self.words = deque()
        self.cycle = None
        self.received = []

    def ready(self, cycle):
        return not any(start <= cycle < end for start, end in self.low)

    def advance(self, cycle):
        if self.cycle is None:
            self.cycle = cycle
        while self.cycle < cycle:
            if self.words and self.words[0][0] <= self.cycle and self.ready(self.cycle):
                self.received.append(self.words.popleft()[1])
            if not self.words:
                self.cycle = cycle
                break
            self.cycle += 1

    def free(self, cycle):
        self.advance(cycle)
        return FIFO_WORDS - len(self.words)

    def push(self, cycle, words):
        for offset, word in enumerate(words):
            self.words.append((cycle + offset + FIFO_OFFER_DELAY, word))


class SegmentResult:
    def __init__(self):
        self.gains = []
        self.reports = []
        self.queued = []
        self.dropped = []
        self.dwells = []
        self.stop_cycle = None
        self.fifo_left = 0
        self.floor_hits = 0


class Model:
    """Cycle model of pointer_agc on the testbench time base of one segment."""

    def __init__(self, channels=2, progress=None):
        if not 1 <= channels <= MAX_CHANNELS:
            raise ValueError("CHANNELS must be 1 to 3")
        self.channels = channels
        self.progress = progress

    def run(self, config, stim, writes, ready, end):
        """Simulate one segment and return its gain strobes and received reports.

        config: (address, data) written before RUN; stim: (valid, i, q) per entry;
        writes: (cycle, address, data); ready: (start, end) intervals of rpt_ready low;
        end: first cycle that is not checked.
        """
        registers = RegisterFile(self.channels)
        for address, data in config:
            registers.write(address, data)
        registers.write(CONTROL, 1)
        pending_writes = deque(sorted(writes))
        fifo = ReportFifo(ready)
        result = SegmentResult()

        gain_code = 0
        notch_words = [0, 0, 0, 0]
        notch_enable = 0
        dwell_index = -1
        floor_sticky = False
        drops = 0
        state = "stopped"
        dwell = None
        next_start = FIRST_START
        run_read = 1
        freeze_until = None
        window = deque()

        def strobe(cycle, trigger):
            if cycle + 2 < end:
                result.gains.append((cycle + 2, trigger, gain_code, notch_enable,
                                     list(notch_words)))

        for cycle in range(FIRST_START, end):
            # Land register writes
            while pending_writes and pending_writes[0][0] <= cycle:
                _, address, data = pending_writes.popleft()
                registers.write(address, data)

            # The sequencer reads RUN in the cycle before a start step
            if cycle == next_start - 1:
                run_read = registers[CONTROL] & 1

            # Bus sample of this cycle
            entry = cycle - FIRST_BUS_CYCLE
            if 0 <= entry < len(stim):
                valid, sample_i, sample_q = stim[entry]
            else:
                valid, sample_i, sample_q = 0, 0, 0

            frozen = freeze_until is not None and cycle <= freeze_until
            measuring = state == "dwell" and not frozen

            # Clip flag and fast-attack window count
            config = dwell.config if dwell else None
            flag = bool(valid and config and (abs(sample_i) >= config.clip_level
                                              or abs(sample_q) >= config.clip_level))
            if config:
                while window and window[0] < cycle - config.fa_window:
                    window.popleft()
            count = len(window)

            # Start step, or stop, of the sequencer
            start_step = False
            stop = False
            if cycle == next_start:
                if dwell is not None:
                    words = report_words(dwell, floor_sticky, drops)
                    if fifo.free(cycle - 1) >= REPORT_WORDS:
                        fifo.push(cycle, words)
                        result.queued.append((cycle, dwell.index))
                        floor_sticky = False
                        drops = 0
                    else:
                        result.dropped.append((cycle, dwell.index))
                        drops += 1
                    result.dwells.append(dwell)
                if dwell is None or run_read:
                    start_step = True
                else:
                    stop = True

            # Fast-attack decision
            fa_step = False
            if state in ("dwell", "end") and not start_step and not stop:
                threshold = config.fa_threshold
                if threshold and count >= threshold:
                    if gain_code <= config.gain_min:
                        floor_sticky = True
                        result.floor_hits += 1
                    else:
                        fa_step = True

            # Measure the bus sample and run the NCOs
            if dwell is not None:
                if measuring and valid:
                    if dwell.measure(cycle, sample_i, sample_q):
                        dwell.end = cycle
                        dwell.finish(gain_code)
                        state = "end"
                        next_start = cycle + END_CYCLES
                        if self.progress:
                            self.progress("    dwell %d: start %d, end %d, %d samples, %d frames"
                                          % (dwell.index, dwell.start, cycle, dwell.measured,
                                             dwell.frame))
                if valid:
                    for channel in dwell.channels:
                        channel.sample(sample_i, sample_q, measuring)

            # Enter this cycle's clip flag
            if flag and not frozen:
                window.append(cycle)

            # Apply a fast-attack step
            if fa_step:
                gain_code = max(gain_code - config.fa_step, config.gain_min)
                freeze_until = cycle + config.settle
                window.clear()
                dwell.fa_steps += 1
                if state == "end":
                    dwell.fa_in_end = True
                else:
                    dwell.restart_partial_frame(cycle)
                strobe(cycle, cycle - 1 - FIRST_BUS_CYCLE)

            # Apply a start step
            if start_step:
                if dwell is None:
                    gain_code = registers[GAIN_INIT]
                    notch_words = [0, 0, 0, 0]
                    notch_enable = 0
                else:
                    code = dwell.result["slow_code"]
                    if dwell.fa_in_end:
                        code = min(code, gain_code)
                    gain_code = code
                    notch_words, notch_enable = notch_outputs(dwell.result["blockers"])
                dwell_index = (dwell_index + 1) & 0xFFFF
                dwell = Dwell(dwell_index, cycle, WorkingConfig(registers, self.channels),
                              self.channels, gain_code)
                state = "dwell"
                freeze_until = cycle + dwell.config.settle
                window.clear()
                strobe(cycle, 0xFFFFFFFF)

            if stop:
                state = "stopped"
                result.stop_cycle = cycle
                dwell = None
                if self.progress:
                    self.progress("    sequencer stopped at %d" % cycle)

        fifo.advance(end)
        result.fifo_left = len(fifo.words)
        words = fifo.received
        result.reports = [words[n:n + REPORT_WORDS] for n in range(0, len(words), REPORT_WORDS)]
        if dwell is not None:
            result.dwells.append(dwell)
        return result


# Case files

def read_hex(path):
    lines = [line.strip() for line in Path(path).read_text().split("\n") if line.strip()]
    count = int(lines[0], 16)
    entries = [int(line, 16) for line in lines[1:]]
    if len(entries) != count:
        raise ValueError("%s: %d entries, header says %d" % (path, len(entries), count))
    return entries


def load_segment(folder):
    folder = Path(folder)
    config = [(e >> 32, e & 0xFFFFFFFF) for e in read_hex(folder / "config.hex")]
    stim = []
    for e in read_hex(folder / "stim.hex"):
        stim.append(((e >> 24) & 1, to_signed(e >> 12, 12), to_signed(e, 12)))
    writes = [(e >> 40, (e >> 32) & 0xFF, e & 0xFFFFFFFF) for e in read_hex(folder / "writes.hex")]
    ready = [(e >> 32, e & 0xFFFFFFFF) for e in read_hex(folder / "ready.hex")]
    run = read_hex(folder / "run.hex")
    return config, stim, writes, ready, run[0]


def main():
    parser = argparse.ArgumentParser(description="Run the model on a case and compare "
                                     "with its expected files.")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("--channels", type=int, default=1)
    args = parser.parse_args()

    model = Model(args.channels, progress=print)
    failures = 0
    segments = sorted(Path(args.case).glob("seg*"), key=lambda p: int(p.name[3:]))
    for folder in segments:
        print("%s:" % folder)
        config, stim, writes, ready, end = load_segment(folder)
        result = model.run(config, stim, writes, ready, end)
        gains = read_hex(folder / "gain.hex")
        reports = read_hex(folder / "reports.hex")
        got_gains = [encode_gain(g) for g in result.gains]
        got_reports = [word for report in result.reports for word in report]
        if got_gains != gains:
            print("  FAIL: gain strobes differ")
            failures += 1
        if got_reports != reports:
            print("  FAIL: report words differ")
            failures += 1
        print("  %d strobes, %d reports, end %d" % (len(got_gains), len(result.reports), end))
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


def encode_gain(gain):
    cycle, trigger, code, enable, words = gain
    value = (cycle << 112) | (trigger << 80) | (code << 72) | (enable << 64)
    for slot, word in enumerate(words):
        value |= word << (48 - 16 * slot)
    return value


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Vostok-DCV reference model

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

BINS = 252
ELEMENTS = 63
CHANNELS = 8
PAIRS = 4
LANES = 16
MAX_STRETCH = 15
MAX_EXTRACTIONS_PER_BIN = 16
MIN_EXTRACTION_SPACING = 8
MASK32 = 0xFFFFFFFF
MASK31 = 0x7FFFFFFF
DROP_LIMIT = 4095

OP_SET_PATTERN = 1
OP_SET_TIMING = 2
OP_SET_WEIGHT = 3
OP_SET_CEILING = 4
OP_SET_ITERATIONS = 5
OP_RUN = 6
OP_READ_STATUS = 7
PAYLOAD_WORDS = {
    OP_SET_PATTERN: 3,
    OP_SET_TIMING: 0,
    OP_SET_WEIGHT: 0,
    OP_SET_CEILING: 1,
    OP_SET_ITERATIONS: 0,
    OP_RUN: 0,
    OP_READ_STATUS: 0,
}

CAUSE_HOST_STOP = 1
CAUSE_CORE_RESET = 2
CAUSE_ACQ_RESET = 3
CAUSE_GATE_RESET = 4
CAUSE_ACQ_STOP = 5
CAUSE_DROP_LIMIT = 6
CAUSE_POR = 7

EVENT_FRAME_DONE = 1
EVENT_FRAME_DISCARDED = 2
EVENT_DROPPED = 3
EVENT_RUN_END = 4
EVENT_CORE_RESTART = 5
EVENT_FRAME_INCOMPLETE = 6

PACKET_SPECTRUM = 1
PACKET_STATUS = 2
PACKET_TRAILER = 3
STATUS_WORDS = 21

RUN_STATE_IDLE = 0
RUN_STATE_STARTING = 1
RUN_STATE_RUNNING = 2
RUN_STATE_DRAINING = 3


# Configuration


@dataclass
class Config:
    sequence: int = 0
    bin_width: int = 400
    extractions_per_bin: int = 1
    stretch: int = 0
    weights: list = field(default_factory=lambda: [1] * CHANNELS)
    shifts: list = field(default_factory=lambda: [0] * CHANNELS)
    ceiling: int = MASK31
    iterations: int = 8

    @property
    def pattern(self):
        return expand_pattern(self.sequence, self.stretch)


def m_sequence():
    bits = [1, 0, 0, 0, 0, 0]
    while len(bits) < ELEMENTS:
        bits.append(bits[-6] ^ bits[-5])
    return sum(bit << element for element, bit in enumerate(bits))


# Gate pattern


def expand_pattern(sequence, stretch):
    if not 0 <= sequence < 1 << ELEMENTS:
        raise ValueError(f"sequence {sequence:#x} is wider than {ELEMENTS} bits")
    if not 0 <= stretch <= MAX_STRETCH:
        raise ValueError(f"stretch {stretch} outside 0..{MAX_STRETCH}")
    pattern = [0] * BINS
    for element in range(ELEMENTS):
        if sequence >> element & 1:
            for offset in range(4 + stretch):
                pattern[(4 * element + offset) % BINS] = 1
    return pattern


def pattern_words(pattern):
    value = sum(bit << index for index, bit in enumerate(pattern))
    return [value >> (32 * index) & MASK32 for index in range((BINS + 31) // 32)]


# Signed 32-bit arithmetic


def wrap32(values):
    return ((np.asarray(values, dtype=np.int64) + (1 << 31)) & MASK32) - (1 << 31)


def to_unsigned32(values):
    return np.asarray(values, dtype=np.int64) & MASK32


# Frame accumulation


@dataclass
class Frame:
    number: int
    bins: list
    incomplete: bool
    extractions: int


@dataclass
class RunResult:
    frames: list = field(default_factory=list)
    frames_completed: int = 0
    frames_discarded: int = 0
    frames_incomplete: int = 0
    extractions_dropped: int = 0
    overruns: int = 0
    end_cause: int = 0


def empty_bins():
    return [[0] * CHANNELS for _ in range(BINS)]


def accumulate(beats, extractions_per_bin, deconvolver_busy=lambda number: False):
    if not 1 <= extractions_per_bin <= MAX_EXTRACTIONS_PER_BIN:
        raise ValueError(f"extractions per bin {extractions_per_bin} outside 1..16")
    positions = BINS * extractions_per_bin
    result = RunResult()

    # Start every frame at zero
    # The frame store writes zeros into the bins that drops pass over, so a skipped bin never shows an earlier
    # frame from the same buffer. Accumulating into fresh zeros gives the same frames.
    state = {"number": 0, "position": 0, "bins": empty_bins(), "incomplete": False, "extractions": 0}

    def start_next_frame():
        state["number"] += 1
        state["position"] = 0
        state["bins"] = empty_bins()
        state["incomplete"] = False
        state["extractions"] = 0

    def close_frame():
        if state["extractions"] == 0:
            result.frames_discarded += 1
        elif deconvolver_busy(state["number"]):
            result.frames_discarded += 1
            result.overruns += 1
        else:
            result.frames.append(Frame(state["number"], state["bins"], state["incomplete"], state["extractions"]))
            result.frames_completed += 1
            result.frames_incomplete += state["incomplete"]
        start_next_frame()

    for intensities, drop_count in beats:
        if len(intensities) != CHANNELS or not all(0 <= value <= 0xFFFF for value in intensities):
            raise ValueError(f"extraction needs {CHANNELS} intensities of 16 bits")
        if not 0 <= drop_count <= DROP_LIMIT:
            raise ValueError(f"drop count {drop_count} outside 12 bits")
        result.extractions_dropped += drop_count

        # End the run on a saturated drop count
        if drop_count == DROP_LIMIT:
            result.end_cause = CAUSE_DROP_LIMIT
            break

        # Advance over dropped extractions
        if drop_count:
            state["incomplete"] = True
            position = state["position"] + drop_count
            while position >= positions:
                close_frame()
                position -= positions
            state["position"] = position
            state["incomplete"] = state["incomplete"] or position > 0

        # Add the extraction into its bin
        bin_index = state["position"] // extractions_per_bin
        stored = state["bins"][bin_index]
        state["bins"][bin_index] = [(old + new) & MASK32 for old, new in zip(stored, intensities)]
        state["extractions"] += 1
        state["position"] += 1

        # Close a full frame
        if state["position"] == positions:
            close_frame()

    # Discard the open frame at run end
    if state["extractions"]:
        result.frames_discarded += 1
    return result


# Deconvolution


def circulant(pattern):
    if len(pattern) != BINS:
        raise ValueError(f"pattern needs {BINS} bins")
    index = (np.arange(BINS)[:, None] - np.arange(BINS)[None, :]) % BINS
    return np.asarray(pattern, dtype=np.int64)[index]


def remodulate(matrix, estimate):
    return wrap32(matrix @ estimate)


def correlate(matrix, residual):
    return wrap32(matrix.T @ residual)


def scale(correlation, weight, shift):
    return (weight * correlation) >> shift


def update(estimate, delta, ceiling):
    return np.clip(estimate + delta, 0, ceiling)


def check_settings(weight, shift, ceiling, iterations):
    if not 0 <= weight <= 0xFFFF:
        raise ValueError(f"weight {weight} outside 16 bits")
    if not 0 <= shift <= 31:
        raise ValueError(f"shift {shift} outside 0..31")
    if not 0 <= ceiling <= MASK31:
        raise ValueError(f"ceiling {ceiling:#x} outside 31 bits")
    if not 1 <= iterations <= 15:
        raise ValueError(f"iterations {iterations} outside 1..15")


def deconvolution_steps(frame, pattern, weight, shift, ceiling, iterations):
    check_settings(weight, shift, ceiling, iterations)
    matrix = circulant(pattern)
    measured = wrap32(frame)
    estimate = np.zeros(BINS, dtype=np.int64)
    for iteration in range(1, iterations + 1):
        if iteration == 1:
            residual = measured
        else:
            residual = wrap32(measured - remodulate(matrix, estimate))
        correlation = correlate(matrix, residual)
        delta = scale(correlation, weight, shift)
        estimate = update(estimate, delta, ceiling)
        yield {
            "iteration": iteration,
            "residual": residual,
            "correlation": correlation,
            "delta": delta,
            "estimate": estimate,
        }


def deconvolve(frame, pattern, weight, shift, ceiling, iterations):
    for step in deconvolution_steps(frame, pattern, weight, shift, ceiling, iterations):
        estimate = step["estimate"]
    return [int(value) for value in estimate]


def deconvolve_frame(bins, config, progress=None):
    pattern = config.pattern
    spectra = []
    for pair in range(PAIRS):
        estimates = []
        for channel in (2 * pair, 2 * pair + 1):
            frame = [channels[channel] for channels in bins]
            estimates.append(deconvolve(frame, pattern, config.weights[channel], config.shifts[channel],
                                        config.ceiling, config.iterations))
        if progress:
            progress(pair, estimates)
        spectra.append(tuple(estimates))
    return spectra


# Ingest words


def ingest_words(intensities):
    return [intensities[2 * pair] | intensities[2 * pair + 1] << 16 for pair in range(PAIRS)]


def extraction_intensities(words):
    return [words[channel // 2] >> (16 * (channel % 2)) & 0xFFFF for channel in range(CHANNELS)]


# Receive packets


def header(opcode, operand=0):
    if not 0 <= operand < 1 << 27:
        raise ValueError(f"operand {operand:#x} wider than 27 bits")
    return 1 << 31 | opcode << 27 | operand


def set_pattern(sequence):
    return [
        header(OP_SET_PATTERN),
        sequence & MASK31,
        sequence >> 31 & MASK31,
        sequence >> 62 & 1,
    ]


def timing_operand(bin_width, extractions_per_bin, stretch):
    return stretch << 20 | (extractions_per_bin - 1) << 16 | bin_width


def set_timing(bin_width, extractions_per_bin, stretch):
    return [header(OP_SET_TIMING, timing_operand(bin_width, extractions_per_bin, stretch))]


def weight_operand(weight, shift):
    return shift << 16 | weight


def set_weight(channel, weight, shift):
    return [header(OP_SET_WEIGHT, channel << 24 | weight_operand(weight, shift))]


def set_ceiling(ceiling):
    return [header(OP_SET_CEILING), ceiling & MASK31]


def set_iterations(iterations):
    return [header(OP_SET_ITERATIONS, iterations)]


def run(start):
    return [header(OP_RUN, int(start))]


def read_status():
    return [header(OP_READ_STATUS)]


def configuration_packets(config):
    words = set_pattern(config.sequence)
    words += set_timing(config.bin_width, config.extractions_per_bin, config.stretch)
    for channel in range(CHANNELS):
        words += set_weight(channel, config.weights[channel], config.shifts[channel])
    words += set_ceiling(config.ceiling)
    words += set_iterations(config.iterations)
    return words


def commit(opcode, operand, payload, config, state):
    if opcode == OP_READ_STATUS:
        state["commands"].append(("read_status",))
        return 0
    if opcode == OP_RUN:
        start = operand & 1
        if start and not state["idle"]:
            return 1
        if start:
            state["idle"] = False
            state["commands"].append(("run", 1))
        elif not state["idle"]:
            state["commands"].append(("run", 0))
        return 0
    if not state["idle"]:
        return 1

    if opcode == OP_SET_PATTERN:
        config.sequence = (payload[0] & MASK31) | (payload[1] & MASK31) << 31 | (payload[2] & 1) << 62
    elif opcode == OP_SET_TIMING:
        bin_width = operand & 0xFFFF
        extractions_per_bin = (operand >> 16 & 0xF) + 1
        if bin_width < MIN_EXTRACTION_SPACING * extractions_per_bin:
            return 1
        config.bin_width = bin_width
        config.extractions_per_bin = extractions_per_bin
        config.stretch = operand >> 20 & 0xF
    elif opcode == OP_SET_WEIGHT:
        channel = operand >> 24 & 0x7
        config.weights[channel] = operand & 0xFFFF
        config.shifts[channel] = operand >> 16 & 0x1F
    elif opcode == OP_SET_CEILING:
        config.ceiling = payload[0] & MASK31
    elif opcode == OP_SET_ITERATIONS:
        if operand & 0xF == 0:
            return 1
        config.iterations = operand & 0xF
    return 0


def receive(words, config, idle=True, hunting=False):
    """Parse host words into config; returns (packet errors, commands, packet still open)."""
    state = {"idle": idle, "commands": []}
    errors = 0
    opcode = None
    operand = 0
    payload = []
    for word in words:
        if word >> 31 & 1:
            hunting = False
            if opcode is not None:
                errors += 1
            opcode = word >> 27 & 0xF
            operand = word & 0x7FFFFFF
            payload = []
            if opcode not in PAYLOAD_WORDS:
                errors += 1
                opcode = None
                continue
        elif hunting:
            continue
        elif opcode is None:
            errors += 1
            continue
        else:
            payload.append(word)
        if len(payload) == PAYLOAD_WORDS[opcode]:
            errors += commit(opcode, operand, payload, config, state)
            opcode = None
    return errors, state["commands"], opcode is not None


# Transmit packets


def spectrum_header(frame_number, pair, incomplete):
    return 1 << 31 | PACKET_SPECTRUM << 28 | int(incomplete) << 27 | pair << 25 | frame_number & 0xFFFF


def trailer(abort=False):
    return 1 << 31 | PACKET_TRAILER << 28 | int(abort)


def status_header():
    return 1 << 31 | PACKET_STATUS << 28 | STATUS_WORDS


def event_word(code, value):
    return code << 28 | value & 0xFFFFFFF


def spectrum_words(estimate_a, estimate_b):
    words = []
    for value_a, value_b in zip(estimate_a, estimate_b):
        words += [value_a, value_b]
    return words


def spectrum_packet(frame_number, pair, incomplete, estimate_a, estimate_b):
    return [spectrum_header(frame_number, pair, incomplete)] + spectrum_words(estimate_a, estimate_b) + [trailer()]


def frame_packets(frame_number, incomplete, spectra):
    words = []
    for pair, (estimate_a, estimate_b) in enumerate(spectra):
        words += spectrum_packet(frame_number, pair, incomplete, estimate_a, estimate_b)
    return words


def saturate(count):
    return min(count, MASK31)


def status_words(config, run_state=RUN_STATE_IDLE, end_cause=CAUSE_POR, core_busy=False, counters=None, lanes=LANES):
    counters = counters or {}
    words = [run_state | end_cause << 4 | int(core_busy) << 8]
    for name in ("frames_completed", "frames_discarded", "frames_incomplete", "extractions_dropped", "packet_errors"):
        words.append(saturate(counters.get(name, 0)))
    words.append(lanes)
    words += set_pattern(config.sequence)[1:]
    words.append(timing_operand(config.bin_width, config.extractions_per_bin, config.stretch))
    words.append(config.ceiling)
    words.append(config.iterations)
    for channel in range(CHANNELS):
        words.append(weight_operand(config.weights[channel], config.shifts[channel]))
    return words


def status_packet(config, **status):
    return [status_header()] + status_words(config, **status) + [trailer()]


# Command line


def synthetic_frame(pattern, peaks, extractions_per_bin, seed):
    matrix = circulant(pattern)
    generator = np.random.default_rng(seed)
    limit = 0xFFFF * extractions_per_bin
    bins = np.zeros((BINS, CHANNELS), dtype=np.int64)
    for channel in range(CHANNELS):
        truth = np.zeros(BINS, dtype=np.int64)
        for bin_index, amplitude in peaks:
            truth[(bin_index + 7 * channel) % BINS] += amplitude
        counts = generator.poisson(matrix @ truth + 50)
        bins[:, channel] = np.clip(counts, 0, limit)
    return [[int(value) for value in row] for row in bins]


def parse_peak(text):
    bin_index, amplitude = text.split(":")
    return int(bin_index), int(amplitude)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Deconvolve a synthetic Vostok-DCV frame.")
    parser.add_argument("--sequence", type=lambda text: int(text, 16), default=m_sequence(), help="63-bit sequence, hex")
    parser.add_argument("--stretch", type=int, default=0)
    parser.add_argument("--extractions-per-bin", type=int, default=16)
    parser.add_argument("--weight", type=lambda text: int(text, 0), default=1 << 14)
    parser.add_argument("--shift", type=int, default=28)
    parser.add_argument("--ceiling", type=lambda text: int(text, 0), default=MASK31)
    parser.add_argument("--iterations", type=int, default=8)
    parser.add_argument("--peak", type=parse_peak, action="append", help="BIN:AMPLITUDE, repeatable")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", help="write the four spectrum packets here, one hex word a line")
    options = parser.parse_args(arguments)

    config = Config(
        sequence=options.sequence,
        extractions_per_bin=options.extractions_per_bin,
        stretch=options.stretch,
        weights=[options.weight] * CHANNELS,
        shifts=[options.shift] * CHANNELS,
        ceiling=options.ceiling,
        iterations=options.iterations,
    )
    pattern = config.pattern
    peaks = options.peak or [(40, 4000), (120, 1500)]
    print(f"pattern: {sum(pattern)} of {BINS} bins open, stretch {config.stretch}")

    # Build the frame
    bins = synthetic_frame(pattern, peaks, config.extractions_per_bin, options.seed)
    print(f"frame: {len(bins)} bins, largest bin {max(max(row) for row in bins)}")

    # Deconvolve pair by pair
    def report(pair, estimates):
        for side, estimate in zip("AB", estimates):
            channel = 2 * pair + (side == "B")
            top = sorted(range(BINS), key=lambda index: -estimate[index])[:3]
            print(f"pair {pair} channel {channel}: largest bins {top}, total {sum(estimate)}")

    spectra = deconvolve_frame(bins, config, progress=report)

    # Write the packets
    if options.output:
        with open(options.output, "w") as handle:
            for word in frame_packets(0, False, spectra):
                handle.write(f"{word:08x}\n")
        print(f"wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# Vostok-DCV reference model tests

import numpy as np
import pytest

import vostok_model as model

BINS = model.BINS


def single_bins(values):
    frame = [0] * BINS
    for index, value in values.items():
        frame[index] = value
    return frame


def nonzero(values):
    return {index: int(value) for index, value in enumerate(values) if value}


def open_bins(*bins):
    return single_bins({index: 1 for index in bins})


# Gate pattern


def test_m_sequence_has_32_open_elements():
    sequence = model.m_sequence()
    assert bin(sequence).count("1") == 32
    assert sum(model.expand_pattern(sequence, 0)) == 128


@pytest.mark.parametrize(
    "elements, stretch, expected",
    [
        ([0], 0, [0, 1, 2, 3]),
        ([62], 0, [248, 249, 250, 251]),
        ([62], 5, [0, 1, 2, 3, 4, 248, 249, 250, 251]),
        ([61], 15, [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 244, 245, 246, 247, 248, 249, 250, 251]),
        ([0, 1], 6, list(range(14))),
        ([10, 62], 1, [40, 41, 42, 43, 44, 248, 249, 250, 251, 0]),
    ],
)
def test_pattern_expansion(elements, stretch, expected):
    sequence = sum(1 << element for element in elements)
    pattern = model.expand_pattern(sequence, stretch)
    assert sorted(index for index, bit in enumerate(pattern) if bit) == sorted(expected)


def test_pattern_words_hold_bin_zero_in_bit_zero():
    words = model.pattern_words(model.expand_pattern(1 << 62 | 1, 1))
    assert words == [0x1F, 0, 0, 0, 0, 0, 0, 0x0F000000]


# Deconvolution, hand-checked


def test_three_bin_pattern_single_bin_frame():
    pattern = open_bins(0, 1, 2)
    frame = single_bins({5: 100})
    first = model.deconvolve(frame, pattern, weight=1, shift=2, ceiling=model.MASK31, iterations=1)
    second = model.deconvolve(frame, pattern, weight=1, shift=2, ceiling=model.MASK31, iterations=2)
    assert nonzero(first) == {3: 25, 4: 25, 5: 25}
    assert nonzero(second) == {3: 12, 4: 6, 5: 12}


def test_three_bin_pattern_second_iteration_steps():
    pattern = open_bins(0, 1, 2)
    frame = single_bins({5: 100})
    steps = list(model.deconvolution_steps(frame, pattern, 1, 2, model.MASK31, 2))
    assert nonzero(steps[0]["residual"]) == {5: 100}
    assert nonzero(steps[1]["residual"]) == {3: -25, 4: -50, 5: 25, 6: -50, 7: -25}
    assert nonzero(steps[1]["correlation"]) == {1: -25, 2: -75, 3: -50, 4: -75, 5: -50, 6: -75, 7: -25}
    assert nonzero(steps[1]["delta"]) == {1: -7, 2: -19, 3: -13, 4: -19, 5: -13, 6: -19, 7: -7}


def test_strong_peak_uses_48_bit_product():
    pattern = open_bins(0, 1, 2, 3)
    frame = single_bins({10: 100_000_000})
    first = model.deconvolve(frame, pattern, weight=1 << 14, shift=28, ceiling=model.MASK31, iterations=1)
    second = model.deconvolve(frame, pattern, weight=1 << 14, shift=28, ceiling=model.MASK31, iterations=2)
    assert nonzero(first) == {7: 6103, 8: 6103, 9: 6103, 10: 6103}
    assert nonzero(second) == {7: 12202, 8: 12202, 9: 12202, 10: 12202}


def test_clip_at_ceiling():
    pattern = open_bins(0, 1, 2, 3)
    frame = single_bins({10: 100_000_000})
    clipped = model.deconvolve(frame, pattern, weight=1 << 14, shift=28, ceiling=6000, iterations=1)
    assert nonzero(clipped) == {7: 6000, 8: 6000, 9: 6000, 10: 6000}


def test_clip_uses_wide_sum():
    estimate = np.array([5, 5, 0x7FFFFFF0, 0x7FFFFFF0, 3])
    delta = np.array([-6, -5, 0x10, 1 << 46, -(1 << 46)])
    assert model.update(estimate, delta, model.MASK31).tolist() == [0, 0, 0x7FFFFFFF, 0x7FFFFFFF, 0]


def test_full_scale_frame_clips_at_ceiling():
    pattern = open_bins(0)
    frame = single_bins({0: 0x7FFFFFFF, 1: 0x80000000})
    estimate = model.deconvolve(frame, pattern, weight=0xFFFF, shift=0, ceiling=model.MASK31, iterations=1)
    assert nonzero(estimate) == {0: 0x7FFFFFFF}


def test_residual_wraps_at_32_bits():
    pattern = open_bins(0, 1)
    matrix = model.circulant(pattern)
    estimate = np.array(single_bins({5: 0x7FFFFFFF, 6: 0x7FFFFFFF}))
    frame = model.wrap32(single_bins({5: 0x80000000, 7: 5}))
    modulated = model.remodulate(matrix, estimate)
    residual = model.wrap32(frame - modulated)
    assert nonzero(modulated) == {5: 2147483647, 6: -2, 7: 2147483647}
    assert nonzero(residual) == {5: 1, 6: 2, 7: -2147483642}
    assert nonzero(model.correlate(matrix, residual)) == {4: 1, 5: 3, 6: -2147483640, 7: -2147483642}


def test_correlation_wraps_at_32_bits():
    pattern = open_bins(0, 1)
    matrix = model.circulant(pattern)
    residual = np.array(single_bins({3: 0x7FFFFFFF, 4: 0x7FFFFFFF}))
    assert nonzero(model.correlate(matrix, residual)) == {2: 2147483647, 3: -2, 4: 2147483647}


def test_truncated_product_is_caught(monkeypatch):
    def truncated(correlation, weight, shift):
        return model.wrap32(weight * correlation) >> shift

    monkeypatch.setattr(model, "scale", truncated)
    pattern = open_bins(0, 1, 2, 3)
    frame = single_bins({10: 100_000_000})
    first = model.deconvolve(frame, pattern, weight=1 << 14, shift=28, ceiling=model.MASK31, iterations=1)
    assert nonzero(first) == {7: 7, 8: 7, 9: 7, 10: 7}
    with pytest.raises(AssertionError):
        test_strong_peak_uses_48_bit_product()


def test_settings_out_of_range_are_refused():
    frame = [0] * BINS
    pattern = open_bins(0)
    for weight, shift, ceiling, iterations in [(1 << 16, 0, 1, 1), (1, 32, 1, 1), (1, 0, 1 << 31, 1), (1, 0, 1, 0), (1, 0, 1, 16)]:
        with pytest.raises(ValueError):
            model.deconvolve(frame, pattern, weight, shift, ceiling, iterations)


# Frame accumulation


def beat(value, drop_count=0):
    return [value] * model.CHANNELS, drop_count


def test_two_extractions_per_bin():
    beats = [([position, 1, 0, 0, 0, 0, 0, 0xFFFF], 0) for position in range(2 * BINS)]
    result = model.accumulate(beats, 2)
    assert [frame.number for frame in result.frames] == [0]
    frame = result.frames[0]
    assert not frame.incomplete
    assert [frame.bins[index] for index in (0, 1, 251)] == [
        [1, 2, 0, 0, 0, 0, 0, 0x1FFFE],
        [5, 2, 0, 0, 0, 0, 0, 0x1FFFE],
        [1005, 2, 0, 0, 0, 0, 0, 0x1FFFE],
    ]
    assert (result.frames_completed, result.frames_discarded, result.frames_incomplete) == (1, 0, 0)


def test_drop_inside_frame_zeroes_skipped_bins():
    beats = [beat(9)] * (2 * BINS) + [beat(8)] * (2 * BINS) + [beat(1)] * 5 + [beat(7, 4)] + [beat(3)] * 494
    result = model.accumulate(beats, 2)
    assert [(frame.number, frame.incomplete, frame.extractions) for frame in result.frames] == [
        (0, False, 504),
        (1, False, 504),
        (2, True, 500),
    ]
    bins = result.frames[2].bins
    assert [bins[index] for index in range(6)] == [[2] * 8, [2] * 8, [1] * 8, [0] * 8, [7] * 8, [6] * 8]
    assert bins[251] == [6] * 8
    assert (result.frames_completed, result.frames_discarded, result.frames_incomplete) == (3, 0, 1)
    assert result.extractions_dropped == 4


def test_drop_across_frame_end_zeroes_skipped_bins():
    beats = [beat(9)] * BINS + [beat(8)] * BINS + [beat(1)] * 250 + [beat(7, 5)]
    result = model.accumulate(beats, 1)
    assert [(frame.number, frame.incomplete, frame.extractions) for frame in result.frames] == [
        (0, False, 252),
        (1, False, 252),
        (2, True, 250),
    ]
    bins = result.frames[2].bins
    assert bins[249] == [1] * 8
    assert bins[250] == [0] * 8
    assert bins[251] == [0] * 8
    assert (result.frames_completed, result.frames_discarded, result.frames_incomplete) == (3, 1, 1)
    assert result.extractions_dropped == 5


def test_drop_skips_whole_frame():
    beats = [beat(1)] * 10 + [beat(2, 2 * BINS)] + [beat(3)] * 241
    result = model.accumulate(beats, 1)
    assert [(frame.number, frame.incomplete, frame.extractions) for frame in result.frames] == [(0, True, 10), (2, True, 242)]
    bins = result.frames[1].bins
    assert [bins[index][0] for index in (0, 9, 10, 11, 251)] == [0, 0, 2, 3, 3]
    assert (result.frames_completed, result.frames_discarded, result.frames_incomplete) == (2, 1, 2)
    assert result.extractions_dropped == 504


def test_drop_limit_ends_run():
    beats = [beat(1)] * 5 + [beat(1, model.DROP_LIMIT)] + [beat(1)] * 300
    result = model.accumulate(beats, 1)
    assert result.frames == []
    assert result.end_cause == model.CAUSE_DROP_LIMIT
    assert (result.frames_discarded, result.extractions_dropped) == (1, 4095)


def test_overrun_discards_frame_and_skipped_bins_read_zero():
    beats = [beat(1)] * BINS + [beat(2)] * BINS + [beat(3)] * BINS + [beat(4)] * 100 + [beat(5, 152)]
    result = model.accumulate(beats, 1, deconvolver_busy=lambda number: number == 1)
    assert [(frame.number, frame.incomplete) for frame in result.frames] == [(0, False), (2, False), (3, True)]
    assert [result.frames[1].bins[index][0] for index in (0, 251)] == [3, 3]
    assert [result.frames[2].bins[index][0] for index in (0, 99, 100, 251)] == [4, 4, 0, 0]
    assert (result.frames_completed, result.frames_discarded, result.frames_incomplete, result.overruns) == (3, 2, 1, 1)


def test_full_scale_bin_sum():
    beats = [([0xFFFF] * 8, 0)] * (16 * BINS)
    result = model.accumulate(beats, 16)
    assert result.frames[0].bins[0] == [0xFFFF0] * 8


def test_run_end_without_extraction_discards_nothing():
    result = model.accumulate([beat(1)] * BINS, 1)
    assert (result.frames_completed, result.frames_discarded) == (1, 0)


# Packets


def test_ingest_words():
    words = model.ingest_words([1, 2, 3, 4, 5, 6, 7, 0xFFFF])
    assert words == [0x00020001, 0x00040003, 0x00060005, 0xFFFF0007]
    assert model.extraction_intensities(words) == [1, 2, 3, 4, 5, 6, 7, 0xFFFF]


def test_receive_packet_words():
    sequence = 1 << 62 | 1 << 61 | 1 << 31 | 1 << 30 | 1
    assert model.set_pattern(sequence) == [0x88000000, 0x40000001, 0x40000001, 0x00000001]
    assert model.set_timing(400, 16, 15) == [0x90FF0190]
    assert model.set_weight(3, 0x4000, 28) == [0x9B1C4000]
    assert model.set_ceiling(0x12345678) == [0xA0000000, 0x12345678]
    assert model.set_iterations(8) == [0xA8000008]
    assert model.run(True) == [0xB0000001]
    assert model.run(False) == [0xB0000000]
    assert model.read_status() == [0xB8000000]


def test_receive_commits_whole_packets():
    config = model.Config()
    words = model.configuration_packets(
        model.Config(sequence=model.m_sequence(), extractions_per_bin=4, bin_width=32, stretch=2,
                     weights=list(range(10, 18)), shifts=list(range(20, 28)), ceiling=99, iterations=3)
    )
    errors, commands, open_packet = model.receive(words, config)
    assert (errors, commands, open_packet) == (0, [], False)
    assert (config.sequence, config.bin_width, config.extractions_per_bin, config.stretch) == (model.m_sequence(), 32, 4, 2)
    assert (config.weights[7], config.shifts[7], config.ceiling, config.iterations) == (17, 27, 99, 3)


def test_receive_errors():
    config = model.Config()
    words = [0x80000000, 0x00000005, 0xA0000000, 0xA8000003, 0xA8000000, 0x900F0064, 0xC0000000, 0x88000000, 0x1]
    errors, commands, open_packet = model.receive(words, config)
    assert (errors, commands, open_packet) == (6, [], True)
    assert (config.iterations, config.bin_width, config.ceiling) == (3, 400, 0x7FFFFFFF)


def test_receive_hunts_and_checks_run_state():
    config = model.Config()
    errors, commands, _ = model.receive([5, 6, 0xA8000004, 0xB0000000, 0xB0000001, 0xA8000007, 0xB0000001, 0xB8000000], config, hunting=True)
    assert errors == 2
    assert commands == [("run", 1), ("read_status",)]
    assert config.iterations == 4


def test_transmit_headers():
    assert model.spectrum_header(5, 2, True) == 0x9C000005
    assert model.spectrum_header(0x11234, 0, False) == 0x90001234
    assert model.trailer() == 0xB0000000
    assert model.trailer(abort=True) == 0xB0000001
    assert model.status_header() == 0xA0000015
    assert model.event_word(model.EVENT_DROPPED, 12) == 0x3000000C


def test_spectrum_packet_is_bin_major():
    estimate_a = list(range(100, 100 + BINS))
    estimate_b = list(range(500, 500 + BINS))
    words = model.spectrum_packet(7, 1, False, estimate_a, estimate_b)
    assert len(words) == 506
    assert words[:5] == [0x92000007, 100, 500, 101, 501]
    assert words[-3:] == [351, 751, 0xB0000000]


def test_status_packet_at_reset():
    words = model.status_packet(model.Config())
    assert len(words) == 23
    assert words[:8] == [0xA0000015, 0x70, 0, 0, 0, 0, 0, 16]
    assert words[8:15] == [0, 0, 0, 0x00000190, 0x7FFFFFFF, 8, 1]
    assert words[15:] == [1] * 7 + [0xB0000000]


def test_status_counters_saturate():
    words = model.status_words(model.Config(), run_state=2, end_cause=1, core_busy=True,
                               counters={"frames_completed": 1 << 40, "packet_errors": 3})
    assert words[:6] == [0x112, 0x7FFFFFFF, 0, 0, 0, 3]

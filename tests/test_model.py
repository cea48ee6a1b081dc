# ----------------------------------------------------------------------
# test_model.py
# Unit tests of the reference model
# ----------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases as gc  # noqa: E402
import xeng_model as xm  # noqa: E402


def integrate(u_re, u_im, mode, blocks):
    m_re, m_im, exponent = 0, 0, 0
    for block in range(blocks):
        m_re, m_im, exponent = xm.accumulate(m_re, m_im, exponent, u_re, u_im, mode, block)
    return int(m_re), int(m_im), int(exponent)


def constant_update(sample_a, sample_b, mode, gain=0):
    a = [xm.requantize(part, mode, gain) for part in sample_a]
    b = [xm.requantize(part, mode, gain) for part in sample_b]
    u_re = 4 * (int(a[0]) * int(b[0]) + int(a[1]) * int(b[1]))
    u_im = 4 * (int(a[1]) * int(b[0]) - int(a[0]) * int(b[1]))
    return u_re, u_im


def constant_beat(re, im):
    return [(re, im)] * xm.PATHS


# ----------------------------------------------------------------------
# Long integrations
# ----------------------------------------------------------------------

def test_long_integration_4bit():
    u_re, u_im = constant_update((3, 4), (3, 4), mode=0)
    m_re, m_im, exponent = integrate(u_re, u_im, 0, 16384)
    value_re, value_im = xm.cross_value(m_re, m_im, exponent, 0)
    assert not xm.is_saturated(m_re, m_im, exponent)
    assert abs(value_re - 1_638_400) <= 0.001 * 1_638_400
    assert value_im == 0


def test_long_integration_8bit():
    u_re, u_im = constant_update((64, 64), (64, 64), mode=1)
    m_re, m_im, exponent = integrate(u_re, u_im, 1, 16384)
    value_re, value_im = xm.cross_value(m_re, m_im, exponent, 1)
    assert not xm.is_saturated(m_re, m_im, exponent)
    assert abs(value_re - 2 ** 29) <= 0.001 * 2 ** 29
    assert value_im == 0


# ----------------------------------------------------------------------
# Requantizer
# ----------------------------------------------------------------------

@pytest.mark.parametrize("x, gain, expected", [
    (3, 0, 3), (9, 0, 7), (-9, 0, -7), (-128, 0, -7),
    (3, 1, 2), (-3, 1, -1), (-1, 1, 0), (1, 1, 1),
    (5, 2, 1), (6, 2, 2), (-6, 2, -1), (-7, 2, -2),
    (127, 4, 7), (-128, 4, -7), (-120, 4, -7), (100, 4, 6),
    (127, 7, 1), (-128, 7, -1), (-64, 7, 0), (64, 7, 1),
])
def test_requantize_4bit(x, gain, expected):
    assert int(xm.requantize(x, 0, gain)) == expected


def test_requantize_8bit_planes():
    for x in (-128, 127, -113, -1, 15, 0):
        high, low = xm.split_planes(x)
        assert xm.requantize(x, 1, 0) == x
        assert 0 <= low <= 15 and -8 <= high <= 7
        assert 16 * high + low == x
    assert xm.split_planes(-113) == (-8, 15)
    assert xm.split_planes(127) == (7, 15)


@pytest.mark.parametrize("level, target, gain", [
    (0, 12, 0), (12, 12, 0), (13, 12, 1), (51, 12, 1), (52, 12, 2),
    (32768, 12, 6), (32768, 0, 7), (28672, 6, 7), (28671, 6, 6),
])
def test_choose_gain(level, target, gain):
    assert xm.choose_gain(level, target) == gain


# ----------------------------------------------------------------------
# Accumulator
# ----------------------------------------------------------------------

def test_bitrev14():
    assert xm.bitrev14(1) == 1 << 13
    assert xm.bitrev14(0x3FFF) == 0x3FFF
    assert xm.bitrev14(6) == 0b01100000000000
    assert xm.bitrev14(16384 + 2) == 1 << 12


def test_align_is_exact_at_zero_shift():
    for u in (-392, -1, 0, 1, 391):
        for block in (0, 1, 5000):
            assert int(xm.align(u, 0, 0, block)) == u


def test_align_dither_averages():
    # Updates of 3 at e = 4 would all truncate to 0 without the dither
    total = sum(int(xm.align(3, 4, 0, block)) for block in range(16384))
    assert total * 16 == pytest.approx(3 * 16384, rel=0.01)
    assert int(xm.align(-1, 2, 0, 0)) == -1
    assert int(xm.align(131072, 0, 1, 0)) == 4096


def test_overflow_halves_both_parts():
    m_re, m_im, exponent = xm.accumulate(8000, -300, 0, 200, -5, 0, 0)
    assert (int(m_re), int(m_im), int(exponent)) == (4100, -153, 1)
    m_re, m_im, exponent = xm.accumulate(-8191, 7, 3, -16, 0, 0, 0)
    assert (int(m_re), int(m_im), int(exponent)) == (-4097, 3, 4)
    m_re, m_im, exponent = xm.accumulate(8191, 8191, 2, 0, 0, 0, 0)
    assert (int(m_re), int(m_im), int(exponent)) == (8191, 8191, 2)


def test_saturation_sticks():
    m_re, m_im, exponent = xm.accumulate(8191, 0, 15, 1 << 15, 0, 0, 0)
    assert (int(m_re), int(m_im), int(exponent)) == (-8192, -8192, 15)
    assert xm.is_saturated(int(m_re), int(m_im), int(exponent))
    # A later update that would fit must still leave it saturated
    again = xm.accumulate(m_re, m_im, exponent, 1 << 16, 1 << 16, 0, 3)
    assert tuple(int(v) for v in again) == (-8192, -8192, 15)
    word = xm.cross_word(9, 1, 2, 1, 0, 3, *again)
    assert xm.unpack_word(word)["sat"] == 1
    assert xm.decode_cross(xm.unpack_word(word)["value"]) == (-8192, -8192, 15)


def test_block_update_conjugate():
    samples_re = np.zeros((4, 16), dtype=np.int64)
    samples_im = np.zeros((4, 16), dtype=np.int64)
    samples_re[:, 0], samples_im[:, 0] = 1, 2
    samples_re[:, 1], samples_im[:, 1] = 3, -1
    u_re, u_im = xm.block_update(samples_re, samples_im)
    assert int(u_re[0]) == 4 * (1 * 3 + 2 * -1)
    assert int(u_im[0]) == 4 * (2 * 3 - 1 * -1)
    assert xm.BASELINES[0] == (0, 1)
    assert len(xm.BASELINES) == 120


# ----------------------------------------------------------------------
# Slots and boundaries
# ----------------------------------------------------------------------

def test_slots():
    assert [xm.slot_of(c) for c in (0, 17, 34, 51)] == [0, 0, 0, 0]
    assert xm.slot_of(1) == 12 and xm.slot_of(4) == 1
    assert [xm.slot_offset(s, 17) for s in (1, 15)] == [1, 15]
    assert [xm.slot_offset(s, 20) for s in (3, 4, 15)] == [3, 5, 18]


@pytest.mark.parametrize("blocks", [16, 17, 20, 100])
def test_one_boundary_per_partition_and_block(blocks):
    for block in range(1, 3 * blocks):
        for partition in range(4):
            hits = [c for c in range(partition, 64, 4) if xm.is_boundary(c, block, blocks)]
            assert len(hits) <= 1
            assert all(xm.local_channel(c) == (xm.slot_of(c) + 4 * partition) % 16 for c in hits)


def test_export_block_and_seq():
    assert xm.export_block(0, 0, 16) == 16
    assert xm.export_block(4, 0, 17) == 18
    assert xm.export_block(1, 2, 20) == 15 + 3 * 20
    for channel in (0, 4, 33, 63):
        for seq in range(3):
            block = xm.export_block(channel, seq, 17)
            assert xm.is_exported_boundary(channel, block, 17)
            assert xm.export_seq(channel, block, 17) == seq
    assert not xm.is_exported_boundary(4, 1, 17)


# ----------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------

def test_word_fields():
    word = xm.cross_word(45, 3, 14, 0, 5, 7, -1, 8191, 9)
    fields = xm.unpack_word(word)
    assert (fields["chan"], fields["i"], fields["j"], fields["kind"]) == (45, 3, 14, 0)
    assert (fields["mode"], fields["gain"], fields["seq"], fields["sat"], fields["spare"]) == (0, 5, 7, 0, 0)
    assert xm.decode_cross(fields["value"]) == (-1, 8191, 9)
    auto = xm.unpack_word(xm.auto_word(63, 15, 1, 0, 200, 0xFFFFFFFF))
    assert (auto["kind"], auto["i"], auto["j"], auto["seq"], auto["value"]) == (1, 15, 15, 200, 0xFFFFFFFF)
    assert xm.unpack_word(xm.auto_word(0, 0, 0, 0, 256 + 7, 0))["seq"] == 7


# ----------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------

def run_constant(registers, blocks, value=(1, 0)):
    stream = xm.Stream(registers)
    for number in range(blocks * xm.BEATS_PER_BLOCK):
        stream.push(constant_beat(*value), number % 64 == 0)
    stream.stop()
    return stream


def test_constant_stream_words():
    stream = run_constant(xm.StreamRegisters(), 18)
    words = [xm.unpack_word(w) for w in stream.words]
    channels = sorted({w["chan"] for w in words})
    assert channels == [0, 4, 17, 21, 34, 38, 51, 55]
    assert len(words) == 8 * 136
    cross = [w for w in words if w["kind"] == 0]
    auto = [w for w in words if w["kind"] == 1]
    # Slot 0 exports blocks 0 to 15 and slot 1 blocks 1 to 16, each 16 updates of 4
    assert all(xm.decode_cross(w["value"]) == (64, 0, 0) for w in cross if w["chan"] == 0)
    assert all(w["value"] == 64 for w in auto if w["chan"] == 0)
    assert all(xm.decode_cross(w["value"]) == (64, 0, 0) for w in cross if w["chan"] == 4)
    assert all(w["seq"] == 0 and w["mode"] == 0 and w["gain"] == 0 for w in words)


def test_tracker_and_gain():
    registers = xm.StreamRegisters(track_shift=1, gain_target=12)
    stream = xm.Stream(registers)
    stream.push(constant_beat(4, 0), True)
    assert int(stream.power[0, 0]) == 16 << 16
    assert stream.channels[0].gain == 1
    for number in range(1, 64):
        stream.push(constant_beat(0, 0), number == 0)
    stream.push(constant_beat(0, 0), True)
    assert int(stream.power[0, 0]) == 8 << 16
    assert not stream.framing_error


def test_cap8_limits_burst_channels():
    registers = xm.StreamRegisters(burst_level=100, cap8=2)
    stream = run_constant(registers, 1, value=(100, 0))
    modes = [stream.channels[c].mode for c in range(0, 64, 4)]
    assert modes == [1, 1] + [0] * 14
    registers = xm.StreamRegisters(burst_level=20001, cap8=5)
    stream = run_constant(registers, 1, value=(100, 0))
    assert all(state.mode == 0 for state in stream.channels)


def test_stop_keeps_earlier_words():
    registers = xm.StreamRegisters(integ_blocks=16)
    case = gc.build_cases(5)[1]
    beats = list(case.offered())[case.junk_beats:]
    full = xm.wait_and_run(registers, beats[:18 * 256])
    cut = xm.wait_and_run(registers, beats, stop_after=17 * 256 + 20)
    assert cut.last_block == 17
    expected = [w for w in full.words
                if xm.export_block(xm.unpack_word(w)["chan"], xm.unpack_word(w)["seq"], 16) <= 17]
    assert sorted(cut.words) == sorted(expected)
    assert len(cut.words) == 8 * 136


def test_wait_drops_beats_and_framing():
    beats = [(constant_beat(5, 5), False)] * 3 + [(constant_beat(1, 1), n % 64 == 0) for n in range(256)]
    clean = xm.wait_and_run(xm.StreamRegisters(), beats)
    assert clean.beat_count == 256 and not clean.framing_error
    assert int(clean.auto[0, 0]) == 4 * 2
    flipped = list(beats)
    flipped[3 + 70] = (flipped[3 + 70][0], True)
    assert xm.wait_and_run(xm.StreamRegisters(), flipped).framing_error
    missing = list(beats)
    missing[3 + 128] = (missing[3 + 128][0], False)
    stream = xm.wait_and_run(xm.StreamRegisters(), missing)
    assert stream.framing_error and stream.beat_count == 256


# ----------------------------------------------------------------------
# Stimulus generator
# ----------------------------------------------------------------------

def test_generator_vectors():
    # The testbench checks the same vectors at start-up
    assert gc.beat_hash(1, 0, 0) == 0xEA25F563
    assert gc.beat_hash(0x12345678, 8191, 16) == 0xC37DED12
    assert gc.beat_hash(3, 0x80000001, 5) == 0x87B09D05
    setting = gc.ChannelSetting(amp=57, rho=100)
    assert [gc.path_sample(7, 1234, setting, k) for k in range(4)] == [(-12, -27), (8, 17), (-8, -27), (-8, -17)]
    assert gc.path_sample(7, 70, gc.ChannelSetting(special=True), 3) == (127, 127)
    assert gc.path_sample(7, 70, gc.ChannelSetting(amp=120, pilot=True), 6) == (-120, 120)


@pytest.mark.parametrize("capmax", [3, 5])
def test_workload_case(capmax):
    case = gc.build_cases(capmax)[0]
    assert case.name == "workload" and case.registers.integ_blocks == 16
    stream = gc.run_case(case)
    gc.check_workload(stream, capmax)
    assert len(stream.words) == 64 * 136


@pytest.mark.parametrize("capmax", [3, 5])
def test_worst_boundaries_case(capmax):
    case = next(c for c in gc.build_cases(capmax) if c.name == "worst_boundaries")
    assert case.registers.integ_blocks == 16 and case.registers.cap8 == capmax
    stream = gc.run_case(case)
    gc.check_worst(stream, capmax)

    # The burst is 4-bit and the export ahead of it on its chain 8-bit, both
    # at the boundary of the arranged block
    block = gc.WORST_BLOCK[capmax]
    burst, ahead, south = case.watch
    assert [xm.partition_of(c) for c in case.watch] == [0, 1, 3]
    assert all(xm.is_exported_boundary(c, block, 16) for c in case.watch)
    modes = {channel: mode for channel, mode, _ in stream.modes_seen}
    assert modes[burst] == 0 and modes[ahead] == 1

    # The block after it: the next boundary channels of the same partitions
    # (one local channel on, four channels up) are again a 4-bit burst and an
    # 8-bit export, and the burst's partition has as many 8-bit channels
    # ahead of it as in the arranged block
    assert all(xm.is_exported_boundary(c + 4, block + 1, 16) for c in (burst, ahead))
    assert modes[burst + 4] == 0 and modes[ahead + 4] == 1
    eight_bit = gc.WORST_EIGHT_BIT[capmax][0]
    local = xm.local_channel(burst)
    assert sum(c < local for c in eight_bit) == sum(c < local + 1 for c in eight_bit)
    assert len(stream.words) == 64 * 136


def test_overlap_stall_only_with_eight_cells():
    stalls = {capmax: next(c for c in gc.build_cases(capmax) if c.name == "export_overlap").stall
              for capmax in (3, 5)}
    assert stalls[3] == 0 and stalls[5] > 0


# ----------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------

def test_case_folders():
    assert gc.case_folder(3).name == "cases"
    assert gc.case_folder(5) == gc.case_folder(3) / "capmax5"
    for capmax in (3, 5):
        for case in gc.build_cases(capmax):
            for suffix in (".set", ".exp"):
                path = gc.case_folder(capmax) / (case.name + suffix)
                assert f"CAPMAX {capmax}," in path.read_text().split("\n", 1)[0]


@pytest.mark.parametrize("capmax", [3, 5])
@pytest.mark.parametrize("name", ["export_overlap", "worst_boundaries", "worst_sequence"])
def test_committed_case_is_current(tmp_path, capmax, name):
    case = next(c for c in gc.build_cases(capmax) if c.name == name)
    gc.write_case(case, gc.run_case(case), tmp_path, capmax)
    for suffix in (".set", ".exp"):
        committed = (gc.case_folder(capmax) / (name + suffix)).read_bytes()
        assert (tmp_path / (name + suffix)).read_bytes() == committed

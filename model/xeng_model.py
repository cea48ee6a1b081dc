# ----------------------------------------------------------------------
# xeng_model.py
# Bit-exact reference model of the X-engine
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------

PATHS = 16
CHANNELS = 64
PARTITIONS = 4
LOCAL_CHANNELS = CHANNELS // PARTITIONS
SPECTRA = 4
BEATS_PER_BLOCK = CHANNELS * SPECTRA
BASELINES = [(i, j) for i in range(PATHS) for j in range(i + 1, PATHS)]
BASELINE_I = np.array([b[0] for b in BASELINES])
BASELINE_J = np.array([b[1] for b in BASELINES])

MANTISSA_MAX = 8191
SATURATED_MANTISSA = -8192
EXPONENT_MAX = 15
MASK32 = 0xFFFFFFFF


@dataclass
class StreamRegisters:
    integ_blocks: int = 16
    track_shift: int = 4
    burst_level: int = 0xFFFF
    gain_target: int = 12
    cap8: int = 5


# ----------------------------------------------------------------------
# Slots and boundaries
# ----------------------------------------------------------------------

def partition_of(channel):
    return channel % PARTITIONS


def local_channel(channel):
    return channel // PARTITIONS


def slot_of(channel):
    return (local_channel(channel) - 4 * partition_of(channel)) % 16


def slot_offset(slot, integ_blocks):
    return (slot * integ_blocks) // 16


def is_boundary(channel, block, integ_blocks):
    if block == 0:
        return True
    offset = slot_offset(slot_of(channel), integ_blocks)
    return block >= offset and (block - offset) % integ_blocks == 0


def is_exported_boundary(channel, block, integ_blocks):
    return block >= integ_blocks and is_boundary(channel, block, integ_blocks)


def export_block(channel, seq, integ_blocks):
    """Block whose boundary exports integration number seq of a channel."""
    offset = slot_offset(slot_of(channel), integ_blocks)
    return offset + (seq + 1) * integ_blocks


def export_seq(channel, block, integ_blocks):
    offset = slot_offset(slot_of(channel), integ_blocks)
    return ((block - offset) // integ_blocks - 1) % 256


# ----------------------------------------------------------------------
# Requantizer
# ----------------------------------------------------------------------

def choose_gain(level, gain_target):
    for gain in range(8):
        if level // (4 ** gain) <= gain_target:
            return gain
    return 7


def requantize(x, mode, gain):
    """4-bit sample from an 8-bit input, or the input itself in 8-bit mode.

    Works on Python ints and numpy integer arrays alike.
    """
    if mode == 1:
        return x
    half = (1 << (gain - 1)) if gain > 0 else 0
    return np.clip((np.asarray(x, dtype=np.int64) + half) >> gain, -7, 7)


def split_planes(x):
    """High plane (signed, floor) and low plane (unsigned) of an 8-bit sample."""
    return x >> 4, x & 15


# ----------------------------------------------------------------------
# Accumulator
# ----------------------------------------------------------------------

def bitrev14(value):
    value &= 0x3FFF
    result = 0
    for bit in range(14):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def align(update, exponent, mode, block):
    # The dither is scaled by 2^s, so the aligned update is floor(u / 2^s + D / 2^14).
    # Unscaled, updates below 2^s are lost and a long integration ends 68 % low.
    shift = np.asarray(exponent, dtype=np.int64) + 5 * mode
    dither = np.int64(bitrev14(block % 16384))
    return ((np.asarray(update, dtype=np.int64) << 14) + (dither << shift)) >> (shift + 14)


def accumulate(m_re, m_im, exponent, u_re, u_im, mode, block):
    """One update of accumulators (m_re, m_im, e), scalars or arrays.

    Returns the new (m_re, m_im, e) as int64 numpy values.
    """
    m_re = np.asarray(m_re, dtype=np.int64)
    m_im = np.asarray(m_im, dtype=np.int64)
    exponent = np.asarray(exponent, dtype=np.int64)
    saturated = (exponent == EXPONENT_MAX) & (m_re == SATURATED_MANTISSA) & (m_im == SATURATED_MANTISSA)

    r_re = m_re + align(u_re, exponent, mode, block)
    r_im = m_im + align(u_im, exponent, mode, block)
    fits = (np.abs(r_re) <= MANTISSA_MAX) & (np.abs(r_im) <= MANTISSA_MAX)
    halve = ~fits & (exponent < EXPONENT_MAX)
    clip = ~fits & (exponent == EXPONENT_MAX)

    new_re = np.where(fits, r_re, np.where(halve, r_re >> 1, SATURATED_MANTISSA))
    new_im = np.where(fits, r_im, np.where(halve, r_im >> 1, SATURATED_MANTISSA))
    new_e = np.where(halve, exponent + 1, exponent)
    new_e = np.where(clip, EXPONENT_MAX, new_e)

    new_re = np.where(saturated, m_re, new_re)
    new_im = np.where(saturated, m_im, new_im)
    new_e = np.where(saturated, exponent, new_e)
    return new_re, new_im, new_e


def is_saturated(m_re, m_im, exponent):
    return exponent == EXPONENT_MAX and m_re == SATURATED_MANTISSA and m_im == SATURATED_MANTISSA


def cross_value(m_re, m_im, exponent, mode):
    """Value of an accumulator in squared sample steps."""
    scale = 2 ** (int(exponent) + 5 * mode)
    return int(m_re) * scale, int(m_im) * scale


def block_update(samples_re, samples_im):
    """Updates of the 120 baselines from 4 x 16 requantized samples."""
    a_re = np.asarray(samples_re, dtype=np.int64)
    a_im = np.asarray(samples_im, dtype=np.int64)
    u_re = a_re.T @ a_re + a_im.T @ a_im
    u_im = a_im.T @ a_re - a_re.T @ a_im
    return u_re[BASELINE_I, BASELINE_J], u_im[BASELINE_I, BASELINE_J]


# ----------------------------------------------------------------------
# Output words
# ----------------------------------------------------------------------

def cross_word(channel, i, j, mode, gain, seq, m_re, m_im, exponent):
    value = ((int(m_re) & 0x3FFF) << 18) | ((int(m_im) & 0x3FFF) << 4) | (int(exponent) & 0xF)
    sat = 1 if is_saturated(int(m_re), int(m_im), int(exponent)) else 0
    return pack_word(value, i, j, channel, 0, mode, gain, sat, seq)


def auto_word(channel, path, mode, gain, seq, value):
    return pack_word(value, path, path, channel, 1, mode, gain, 0, seq)


def pack_word(value, i, j, channel, kind, mode, gain, sat, seq):
    return ((value & MASK32)
            | (i << 32)
            | (j << 36)
            | (channel << 40)
            | (kind << 46)
            | (mode << 47)
            | (gain << 48)
            | (sat << 51)
            | ((seq & 0xFF) << 52))


def unpack_word(word):
    return {
        "value": word & MASK32,
        "i": (word >> 32) & 0xF,
        "j": (word >> 36) & 0xF,
        "chan": (word >> 40) & 0x3F,
        "kind": (word >> 46) & 1,
        "mode": (word >> 47) & 1,
        "gain": (word >> 48) & 7,
        "sat": (word >> 51) & 1,
        "seq": (word >> 52) & 0xFF,
        "spare": (word >> 60) & 0xF,
    }


def decode_cross(value):
    m_re = (value >> 18) & 0x3FFF
    m_im = (value >> 4) & 0x3FFF
    m_re -= 0x4000 if m_re & 0x2000 else 0
    m_im -= 0x4000 if m_im & 0x2000 else 0
    return m_re, m_im, value & 0xF


# ----------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------

@dataclass
class ChannelState:
    mode: int = 0
    gain: int = 0
    open: bool = False
    m_re: np.ndarray = field(default_factory=lambda: np.zeros(len(BASELINES), dtype=np.int64))
    m_im: np.ndarray = field(default_factory=lambda: np.zeros(len(BASELINES), dtype=np.int64))
    exponent: np.ndarray = field(default_factory=lambda: np.zeros(len(BASELINES), dtype=np.int64))


class Stream:
    """One stream, from the in_first beat that starts it to its stop.

    Feed accepted beats with push() (each a list of 16 (re, im) pairs and the
    in_first flag), then call stop(). words holds the exported output words.
    """

    def __init__(self, registers):
        self.registers = registers
        self.beat_count = 0
        self.framing_error = False
        self.words = []
        self.power = np.zeros((CHANNELS, PATHS), dtype=np.int64)
        self.auto = np.zeros((CHANNELS, PATHS), dtype=np.int64)
        self.channels = [ChannelState() for _ in range(CHANNELS)]
        self.block_samples = np.zeros((CHANNELS, SPECTRA, PATHS, 2), dtype=np.int64)
        self.stopped = False
        self.modes_seen = set()

    # Tracker, requantizer and boundary beat

    def push(self, beat, first=None):
        if self.stopped:
            raise RuntimeError("beat after stop")
        number = self.beat_count
        channel = number % CHANNELS
        spectrum = (number // CHANNELS) % SPECTRA
        block = number // BEATS_PER_BLOCK
        if first is not None and first != (channel == 0):
            self.framing_error = True

        data = np.asarray(beat, dtype=np.int64).reshape(PATHS, 2)
        power = data[:, 0] ** 2 + data[:, 1] ** 2
        shift = self.registers.track_shift
        if block == 0 and spectrum == 0:
            self.power[channel] = power << 16
        else:
            previous = self.power[channel]
            self.power[channel] = (previous + (((power << 16) - previous) >> shift)) & MASK32
        level = int(np.max(self.power[channel] >> 16))

        state = self.channels[channel]
        boundary = spectrum == 0 and is_boundary(channel, block, self.registers.integ_blocks)
        if boundary:
            if is_exported_boundary(channel, block, self.registers.integ_blocks) and state.open:
                self.export_channel(channel, block)
            self.auto[channel] = power
            self.choose_mode(channel, level)
            state.open = True
            state.m_re[:] = 0
            state.m_im[:] = 0
            state.exponent[:] = 0
        else:
            self.auto[channel] = (self.auto[channel] + power) & MASK32

        self.block_samples[channel, spectrum, :, 0] = requantize(data[:, 0], state.mode, state.gain)
        self.block_samples[channel, spectrum, :, 1] = requantize(data[:, 1], state.mode, state.gain)
        self.beat_count += 1
        if self.beat_count % BEATS_PER_BLOCK == 0:
            self.finish_block(block)

    def choose_mode(self, channel, level):
        state = self.channels[channel]
        partition = partition_of(channel)
        eight_bit = sum(1 for other in range(partition, CHANNELS, PARTITIONS)
                        if other != channel and self.channels[other].open and self.channels[other].mode == 1)
        if level >= self.registers.burst_level and eight_bit < self.registers.cap8:
            state.mode, state.gain = 1, 0
        else:
            state.mode, state.gain = 0, choose_gain(level, self.registers.gain_target)
        self.modes_seen.add((channel, state.mode, state.gain))

    def export_channel(self, channel, block):
        state = self.channels[channel]
        seq = export_seq(channel, block, self.registers.integ_blocks)
        for path in range(PATHS):
            self.words.append(auto_word(channel, path, state.mode, state.gain, seq, int(self.auto[channel, path])))
        for index, (i, j) in enumerate(BASELINES):
            self.words.append(cross_word(channel, i, j, state.mode, state.gain, seq,
                                         state.m_re[index], state.m_im[index], state.exponent[index]))

    # Cross-products of a finished block

    def finish_block(self, block):
        for channel in range(CHANNELS):
            state = self.channels[channel]
            u_re, u_im = block_update(self.block_samples[channel, :, :, 0], self.block_samples[channel, :, :, 1])
            state.m_re, state.m_im, state.exponent = accumulate(
                state.m_re, state.m_im, state.exponent, u_re, u_im, state.mode, block)

    # Stop by ENABLE clear, zero fill of the block

    def stop(self):
        zero = [(0, 0)] * PATHS
        while self.beat_count % BEATS_PER_BLOCK != 0:
            self.push(zero)
        self.stopped = True
        return self.words

    @property
    def last_block(self):
        return (self.beat_count - 1) // BEATS_PER_BLOCK


def wait_and_run(registers, offered, stop_after=None):
    """Ingress from the wait state: offered is a list of (beat, in_first).

    Beats before the first in_first are dropped. The stream stops after
    stop_after stream beats (all offered beats when None).
    """
    stream = Stream(registers)
    started = False
    for beat, first in offered:
        if not started:
            if not first:
                continue
            started = True
        if stop_after is not None and stream.beat_count >= stop_after:
            break
        stream.push(beat, first)
    if started:
        stream.stop()
    return stream

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_case.py
# Stimulus and expected words of the full-scale level run
# ----------------------------------------------------------------------
#
# The level of a channel (Agate-XENG interface, section 7) is the top 16
# bits of the largest tracked power of its 16 paths. A path whose samples
# are all (-128, -128) tracks a power of exactly 2^31, the only value with
# bit 31 set, so its level is 0x8000. The run gives such paths to half the
# channels, sets BURST_LEVEL to 0x8000 and GAIN_TARGET to 12, and so lets
# that one bit decide both the 8-bit mode and the gain:
#
#   low     one of paths 0 to 7 at full scale, the other paths small:
#           level 0x8000, 8-bit while CAP8 allows, else gain 6
#   near    as low, and its partner path (j + 8) at (-128, 127), power
#           0x7f01: only the mode depends on bit 31
#   high    one of paths 8 to 15 at full scale, its partner small
#   both    paths j and j + 8 at full scale
#   quiet   every path at amplitude 60
#
# The full-scale path moves over 0 to 7 from channel to channel, so every
# pair of the tracker's eight pair slots carries it in some channel.
#
# Writes NAME.set (register values, counts), NAME.beats (one 256-bit beat
# a line, path 0 in the low bits, each sample {im, re}) and NAME.exp (the
# model's words, sorted). Nothing it writes is committed: make level-bench
# runs it into the build folder.

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import xeng_model as xm  # noqa: E402

BLOCKS = 32
BEATS = BLOCKS * xm.BEATS_PER_BLOCK
BURST_LEVEL = 0x8000
GAIN_TARGET = 12
TRACK_SHIFT = 4
INTEG_BLOCKS = 16
SEED = 36
FULL = (-128, -128)
NEAR = (-128, 127)

# Class of each local channel, the same in every partition
CLASSES = ["low", "quiet", "near", "high", "low", "near", "both", "low",
           "quiet", "near", "low", "high", "low", "near", "low", "quiet"]


def capmax_of(cells):
    return {6: 3, 8: 5}[cells]


def channel_plan(channel):
    """Class and full-scale path pair of a channel."""
    kind = CLASSES[xm.local_channel(channel)]
    pair = (3 * xm.local_channel(channel) + xm.partition_of(channel)) % 8
    return kind, pair


def make_beats(rng):
    """All beats of the stream as int arrays [beat, path, (re, im)]."""
    beats = np.zeros((BEATS, xm.PATHS, 2), dtype=np.int64)
    for index in range(BEATS):
        channel = index % xm.CHANNELS
        kind, pair = channel_plan(channel)
        amplitude = 60 if kind == "quiet" else 40
        beats[index] = rng.integers(-amplitude, amplitude + 1, size=(xm.PATHS, 2))
        if kind in ("low", "near", "both"):
            beats[index, pair] = FULL
        if kind == "near":
            beats[index, pair + 8] = NEAR
        if kind in ("high", "both"):
            beats[index, pair + 8] = FULL
    return beats


class FaultyLevelStream(xm.Stream):
    """The model with the level taken as the tracker would take it if a path
    of 0 to 7 lost bit 31 of its power where it exceeds its partner. Used
    only to show that the run tells the two apart."""

    def choose_mode(self, channel, level):
        top = self.power[channel] >> 16
        low, high = top[:8], top[8:]
        pair_max = np.where(low > high, low & 0x7FFF, high)
        super().choose_mode(channel, int(np.max(pair_max)))


def run(stream_class, registers, beats):
    stream = stream_class(registers)
    for index in range(BEATS):
        stream.push([tuple(sample) for sample in beats[index]], index % xm.CHANNELS == 0)
    stream.stop()
    return stream


def beat_hex(beat):
    value = 0
    for path in range(xm.PATHS):
        re, im = (int(x) & 0xFF for x in beat[path])
        value |= ((im << 8) | re) << (16 * path)
    return f"{value:064x}"


def main():
    parser = argparse.ArgumentParser(description="write NAME.set, NAME.beats and NAME.exp of the level run")
    parser.add_argument("--cells", type=int, choices=(6, 8), required=True, help="multiply cells of the build")
    parser.add_argument("--out", required=True, help="folder")
    parser.add_argument("--name", default="level")
    args = parser.parse_args()

    capmax = capmax_of(args.cells)
    registers = xm.StreamRegisters(integ_blocks=INTEG_BLOCKS, track_shift=TRACK_SHIFT,
                                   burst_level=BURST_LEVEL, gain_target=GAIN_TARGET, cap8=capmax)
    beats = make_beats(np.random.default_rng(SEED))
    stream = run(xm.Stream, registers, beats)
    faulty = run(FaultyLevelStream, registers, beats)

    # Every channel exports once; every full-scale channel of classes low and
    # near exports in 8-bit mode or at gain 6, and some of each class in 8-bit
    exported = {}
    for word in stream.words:
        fields = xm.unpack_word(word)
        exported[fields["chan"]] = (fields["mode"], fields["gain"])
    if set(exported) != set(range(xm.CHANNELS)):
        raise SystemExit(f"channels without an export: {sorted(set(range(xm.CHANNELS)) - set(exported))}")
    for kind in ("low", "near"):
        chans = [c for c in range(xm.CHANNELS) if channel_plan(c)[0] == kind]
        if any(exported[c] not in ((1, 0), (0, 6)) for c in chans):
            raise SystemExit(f"a {kind} channel exports neither in 8-bit mode nor at gain 6")
        if not any(exported[c][0] == 1 for c in chans):
            raise SystemExit(f"no {kind} channel exports in 8-bit mode")
    pairs = {channel_plan(c)[1] for c in range(xm.CHANNELS) if channel_plan(c)[0] in ("low", "near")}
    if pairs != set(range(8)):
        raise SystemExit(f"full-scale low paths only in pair slots {sorted(pairs)}")
    differ = set(stream.words) ^ set(faulty.words)
    if not differ:
        raise SystemExit("the words do not depend on bit 31 of a low path's power")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    how = (f"// generated by tests/cases/level/make_case.py --cells {args.cells}, CAPMAX {capmax}, "
           f"K {INTEG_BLOCKS}, {BEATS} beats, BURST_LEVEL {BURST_LEVEL:#06x}, GAIN_TARGET {GAIN_TARGET}")
    settings = [INTEG_BLOCKS, TRACK_SHIFT, BURST_LEVEL, GAIN_TARGET, capmax, BEATS, len(stream.words), capmax]
    (out / f"{args.name}.set").write_text(how + "\n" + "".join(f"{w:08x}\n" for w in settings))
    (out / f"{args.name}.beats").write_text(how + "\n" + "".join(beat_hex(b) + "\n" for b in beats))
    (out / f"{args.name}.exp").write_text(how + "\n" + "".join(f"{w:016x}\n" for w in sorted(stream.words)))

    eight_bit = sorted(c for c, (mode, _) in exported.items() if mode)
    gains = sorted({gain for mode, gain in exported.values() if not mode})
    print(f"{args.name}: CAPMAX {capmax}, {len(stream.words)} words, 8-bit channels {eight_bit}, "
          f"4-bit gains {gains}; a level without bit 31 of a low path changes {len(differ) // 2} "
          f"or more words")


if __name__ == "__main__":
    main()

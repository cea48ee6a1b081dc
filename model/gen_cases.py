#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Expected output words of the testbench runs
# ----------------------------------------------------------------------

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import xeng_model as xm  # noqa: E402

MASK32 = 0xFFFFFFFF
SETTINGS_WORDS = 96
CHANNEL_BASE = 32
FLIP_BASE = 10
FLIP_SLOTS = 8
STALL_WORD = 18
WATCH_BASE = 19
WATCH_SLOTS = 3
UNUSED = 0xFFFFFFFF
JUNK_INDEX = 0x80000000

# 8-bit values that reach every plane corner: -128, +127, low plane 15, high plane -8
SPECIAL_VALUES = [-128, 127, -113, -1, 15, -112, 112, -16, 16, 0, 1, -127, 120, -121, 31, -97]


# ----------------------------------------------------------------------
# Stimulus generator
# ----------------------------------------------------------------------
# The testbench has the same functions; both must change together.

def xorshift32(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def beat_hash(seed, index, lane):
    x = (seed ^ (index * 0x9E3779B1) ^ ((lane + 1) * 0x85EBCA77)) & MASK32
    x = xorshift32(x)
    x = (x * 0x2545F491) & MASK32
    return xorshift32(x)


def clip8(x):
    return max(-128, min(127, x))


@dataclass
class ChannelSetting:
    amp: int = 0
    rho: int = 0
    pilot: bool = False
    special: bool = False

    def word(self):
        return (self.amp & 0xFF) | ((self.rho & 0xFF) << 8) | (int(self.pilot) << 16) | (int(self.special) << 17)


def path_sample(seed, index, setting, path):
    own = beat_hash(seed, index, path)
    if setting.special:
        return SPECIAL_VALUES[own & 15], SPECIAL_VALUES[(own >> 4) & 15]

    channel = index % xm.CHANNELS
    amp = setting.amp
    if setting.pilot and path == channel % xm.PATHS:
        re = amp if own & 1 else -amp
        im = amp if own & 2 else -amp
        return clip8(re), clip8(im)

    source = own
    turns = 0
    if (xorshift32(own) & 0xFF) < setting.rho:
        source = beat_hash(seed, index, xm.PATHS)
        turns = path & 3
    span = 2 * amp + 1
    re = (source & 0xFFFF) % span - amp
    im = (source >> 16) % span - amp
    for _ in range(turns):
        re, im = -im, re
    return clip8(re), clip8(im)


def beat(seed, index, settings):
    channel = index % xm.CHANNELS
    return [path_sample(seed, index, settings[channel], path) for path in range(xm.PATHS)]


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

@dataclass
class Case:
    name: str
    seed: int
    registers: xm.StreamRegisters
    channels: list
    stream_beats: int
    junk_beats: int = 0
    flips: list = field(default_factory=list)
    stall: int = 0
    watch: tuple = ()
    note: str = ""

    def in_first(self, index):
        return (index % xm.CHANNELS == 0) != (index in self.flips)

    def offered(self):
        for junk in range(self.junk_beats):
            yield beat(self.seed, JUNK_INDEX + junk, self.channels), False
        for index in range(self.stream_beats):
            yield beat(self.seed, index, self.channels), self.in_first(index)


def gain_amplitudes(gain_target):
    """Largest pilot amplitude per gain, so that L = 2 amp^2 lands in that gain."""
    amplitudes = {}
    for amp in range(1, 128):
        gain = xm.choose_gain(2 * amp * amp, gain_target)
        amplitudes[gain] = amp
    return amplitudes


def package_cells():
    """Default CELLS of rtl/xeng_pkg.sv, the value without the XENG_CELLS define."""
    text = (Path(__file__).resolve().parent.parent / "rtl" / "xeng_pkg.sv").read_text()
    match = re.search(r"`else\s+localparam\s+int\s+CELLS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit("rtl/xeng_pkg.sv: no default CELLS after `else")
    return int(match.group(1))


def capmax_of(cells):
    if cells not in (6, 8):
        raise SystemExit(f"CELLS {cells} is neither 6 nor 8")
    return 5 if cells == 8 else 3


def define_cells(defines):
    """CELLS from a list of NAME=VALUE defines, None without XENG_CELLS."""
    for define in defines or ():
        name, _, value = define.partition("=")
        if name == "XENG_CELLS":
            return int(value)
    return None


def package_capmax(defines=None):
    """CAPMAX of the build: the XENG_CELLS define if given, else the package default."""
    cells = define_cells(defines)
    return capmax_of(package_cells() if cells is None else cells)


def workload_channels(capmax):
    # CAPMAX pilot channels per partition above BURST_LEVEL, the rest spread over gains 0 to 7
    amplitudes = gain_amplitudes(6)
    gains = [0, 1, 2, 3, 4, 5, 6, 7, 3, 5, 7, 1, 4, 6, 2, 0]
    channels = []
    for channel in range(xm.CHANNELS):
        partition = xm.partition_of(channel)
        local = xm.local_channel(channel)
        position = (local + 3 * partition) % 16
        rho = (37 * channel) % 256
        if position < capmax:
            channels.append(ChannelSetting(amp=123 + position, rho=rho, pilot=True))
        else:
            channels.append(ChannelSetting(amp=amplitudes[gains[position - capmax]], rho=rho, pilot=True))
    return channels


# Worst arrangement of boundaries at K = 16. In block WORST_BLOCK the 4-bit
# boundary burst of partition 0 starts while partition 1 exports its 8-bit
# boundary channel (107 cycles into it with eight cells, 141 with six), so it
# leaves through partition 1's round robin behind that export, while
# partition 3 exports on the south chain. In the block after it, the worst
# two-block sequence: the next local channels of partitions 0 and 1 are again
# a 4-bit burst and an 8-bit export, and the burst starts the difference of
# an 8-bit and a 4-bit channel earlier against that export (180 cycles with
# eight cells, 240 with six). The tables give the 8-bit local channels of
# partitions 0 to 3.
WORST_EIGHT_BIT = {
    5: ((5, 6, 7, 10, 11), (11, 12, 13, 14, 15), (0, 1, 2, 3, 4), (0, 1, 2, 3, 4)),
    3: ((5, 6, 9), (11, 12, 13), (13, 14, 15), (0, 1, 2)),
}
WORST_BLOCK = {5: 24, 3: 23}

# Worst sequence of blocks at K = 16. The boundary channels rotate by one
# local channel a block, so no choice of 8-bit channels repeats one
# arrangement in every block. These tables put an export hold on a boundary
# burst in 8 of every 16 blocks, 4 of them on a partition whose last two local
# channels are 4-bit and so free the sample buffer earliest.
SEQUENCE_EIGHT_BIT = {
    5: ((1, 3, 5, 6, 9), (8, 10, 11, 14, 15), (0, 2, 3, 10, 11), (6, 11, 12, 14, 15)),
    3: ((1, 4, 6), (9, 13, 14), (1, 6, 9), (11, 14, 15)),
}


def worst_channels(capmax, table=WORST_EIGHT_BIT):
    """Pilot channels, 8-bit on the local channels of the table alone."""
    # Gain 7 takes amplitude 120, the lowest of that gain, because 127 lies
    # above BURST_LEVEL and would take an 8-bit place in block 0
    amplitudes = gain_amplitudes(6)
    amplitudes[7] = 120
    gains = [0, 1, 2, 3, 4, 5, 6, 7, 3, 5, 7, 1, 4, 6, 2, 0]
    channels = []
    for channel in range(xm.CHANNELS):
        eight_bit = table[capmax][xm.partition_of(channel)]
        local = xm.local_channel(channel)
        rho = (37 * channel) % 256
        if local in eight_bit:
            channels.append(ChannelSetting(amp=123 + eight_bit.index(local), rho=rho, pilot=True))
        else:
            rank = [other for other in range(xm.LOCAL_CHANNELS) if other not in eight_bit].index(local)
            channels.append(ChannelSetting(amp=amplitudes[gains[rank]], rho=rho, pilot=True))
    return channels


def worst_watch(capmax):
    """Boundary channels of WORST_BLOCK: the burst, the export ahead of it, the south chain's."""
    block = WORST_BLOCK[capmax]
    return tuple(4 * ((block + 4 * partition) % 16) + partition for partition in (0, 1, 3))


def mixed_channels(seed, special_slots=(), loud=()):
    """Random amplitudes without pilots, with special 8-bit channels in given slots."""
    channels = []
    for channel in range(xm.CHANNELS):
        draw = beat_hash(seed, 0x40000000 + channel, 0)
        if xm.slot_of(channel) in special_slots:
            channels.append(ChannelSetting(special=True))
        elif channel in loud:
            channels.append(ChannelSetting(amp=100 + draw % 28, rho=draw >> 24, pilot=True))
        else:
            channels.append(ChannelSetting(amp=1 + draw % 90, rho=(draw >> 8) & 0xFF))
    return channels


def build_cases(capmax=None):
    capmax = package_capmax() if capmax is None else capmax

    def regs(cap8, **values):
        return xm.StreamRegisters(cap8=min(cap8, capmax), **values)

    cases = []
    cases.append(Case(
        "workload", 1, regs(integ_blocks=16, track_shift=4, burst_level=30000, gain_target=6, cap8=capmax),
        workload_channels(capmax), stream_beats=32 * 256,
        note=f"K 16, {capmax} 8-bit channels per partition, every slot exported once"))

    # Partitions 0 and 1 hold more loud channels than CAP8 allows, so that
    # channel 17 (slot 0) is refused 8 bits in block 0 and exported in 4 bits
    loud = [c for c in range(xm.CHANNELS)
            if (xm.partition_of(c), xm.local_channel(c)) in ((0, 1), (0, 5), (0, 9), (1, 1), (1, 2), (1, 9))]
    cases.append(Case(
        "k17", 2, regs(integ_blocks=17, track_shift=3, burst_level=12000, gain_target=12, cap8=2),
        mixed_channels(2, special_slots=(0, 2), loud=loud), stream_beats=18 * 256 + 100, junk_beats=3,
        flips=[3 * 64 + 5, 7 * 64, 9 * 64 + 63, 12 * 64],
        note="K 17, CAP8 2 with more candidates, 8-bit plane corner values, in_first misplaced and missing"))

    cases.append(Case(
        "core_reset_a", 5, regs(integ_blocks=16, track_shift=4, burst_level=18000, gain_target=20, cap8=5),
        mixed_channels(5, special_slots=(0,)), stream_beats=4 * 256,
        note="cut by the core reset in block 3, before any export"))
    cases.append(Case(
        "core_reset_b", 6, regs(integ_blocks=16, track_shift=4, burst_level=18000, gain_target=20, cap8=5),
        mixed_channels(6, special_slots=(1,)), stream_beats=17 * 256 + 90, junk_beats=2,
        note="new stream after the core reset"))

    cases.append(Case(
        "axi_reset", 7, regs(integ_blocks=18, track_shift=6, burst_level=15000, gain_target=100, cap8=3),
        mixed_channels(7, special_slots=(0,)), stream_beats=21 * 256,
        note="K 18, stopped by the AXI reset in block 19 or 20, words up to the last block"))

    cases.append(Case(
        "resets", 8, regs(integ_blocks=16, track_shift=4, burst_level=0xFFFF, gain_target=12, cap8=5),
        mixed_channels(8), stream_beats=16 * 256 + 70,
        note="after both resets in every cycle of a transfer, 4-bit only"))

    cases.append(Case(
        "control_a", 9, regs(integ_blocks=16, track_shift=2, burst_level=9000, gain_target=30, cap8=5),
        mixed_channels(9, special_slots=(0,)), stream_beats=16 * 256 + 10, flips=[5 * 64 + 9],
        note="input stopped in block 16 before three slot 0 boundaries, then ENABLE cleared"))
    cases.append(Case(
        "control_b", 10, regs(integ_blocks=16, track_shift=7, burst_level=14000, gain_target=5, cap8=1),
        mixed_channels(10, special_slots=(1,)), stream_beats=17 * 256 + 64, junk_beats=1,
        note="restart after the drain, stream registers refused while enabled"))

    # At K 20 the slot offsets are 0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18, so
    # they no longer step by one block as at K 16 and 17. The zero fill ends
    # block 39, the last block of an integration of slot 0.
    loud = [c for c in range(xm.CHANNELS) if xm.slot_of(c) in (0, 7, 10)]
    cases.append(Case(
        "k20", 11, regs(integ_blocks=20, track_shift=5, burst_level=11000, gain_target=40, cap8=2),
        mixed_channels(11, special_slots=(7,), loud=loud), stream_beats=39 * 256 + 100,
        note="K 20, every slot exported once, output stalled for two blocks and during the drain"))
    # At K 16 partition 0 exports slot 15 from local channel 15, the last
    # channel of block 31
    cases.append(Case(
        "export_hold", 13, regs(integ_blocks=16, track_shift=4, burst_level=0xFFFF, gain_target=20, cap8=5),
        mixed_channels(13), stream_beats=33 * 256,
        note="K 16, output slow up to block 31, then stalled with the exports of block 31 held"))
    # With six cells the workload channels keep every partition behind the
    # input, so each partition starts the export of its local channel 0 while
    # that of its channel 15 in the block before is still leaving. Eight cells
    # finish a block 188 cycles early, so the output is stalled at the first
    # word of each channel 15 export until the next block has begun.
    overlap_stall = 300 if capmax == 5 else 0
    cases.append(Case(
        "export_overlap", 14, regs(integ_blocks=16, track_shift=4, burst_level=30000, gain_target=6, cap8=capmax),
        workload_channels(capmax), stream_beats=33 * 256, stall=overlap_stall,
        note="K 16, workload channels, output ready 3 cycles in 4, "
             + (f"stalled {overlap_stall} cycles at each local channel 15 export, " if overlap_stall else "")
             + "two export runs of a bank in flight"))
    cases.append(Case(
        "worst_boundaries", 15, regs(integ_blocks=16, track_shift=4, burst_level=30000, gain_target=6, cap8=capmax),
        worst_channels(capmax), stream_beats=32 * 256, watch=worst_watch(capmax),
        note=f"K 16, {capmax} 8-bit channels per partition, a 4-bit burst behind an 8-bit export "
             f"in block {WORST_BLOCK[capmax]} and the same partitions' next boundaries in the block after"))
    cases.append(Case(
        "worst_sequence", 16, regs(integ_blocks=16, track_shift=4, burst_level=30000, gain_target=6, cap8=capmax),
        worst_channels(capmax, SEQUENCE_EIGHT_BIT), stream_beats=34 * 256,
        note=f"K 16, {capmax} 8-bit channels per partition, export holds on boundary bursts in 8 blocks of 16"))
    cases.append(Case(
        "restart", 12, regs(integ_blocks=16, track_shift=4, burst_level=13000, gain_target=25, cap8=3),
        mixed_channels(12, special_slots=(0,)), stream_beats=2 * 256 + 30, junk_beats=2,
        note="new stream after a stop at the end of an integration, stopped before any export"))
    return cases


# ----------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------

def run_case(case):
    stream = xm.wait_and_run(case.registers, case.offered())
    return stream


def settings_words(case, stream):
    words = [0] * SETTINGS_WORDS
    r = case.registers
    words[0] = case.seed
    words[1] = r.integ_blocks
    words[2] = r.track_shift
    words[3] = r.burst_level
    words[4] = r.gain_target
    words[5] = r.cap8
    words[6] = case.stream_beats
    words[7] = case.junk_beats
    words[8] = int(stream.framing_error)
    words[9] = len(stream.words)
    for slot in range(FLIP_SLOTS):
        words[FLIP_BASE + slot] = case.flips[slot] if slot < len(case.flips) else UNUSED
    words[STALL_WORD] = case.stall

    # Watched channels are stored plus one, so that 0 stands for none
    for slot, channel in enumerate(case.watch[:WATCH_SLOTS]):
        words[WATCH_BASE + slot] = channel + 1
    for channel, setting in enumerate(case.channels):
        words[CHANNEL_BASE + channel] = setting.word()
    return words


def summary(case, stream):
    modes = {}
    for channel, mode, gain in stream.modes_seen:
        modes.setdefault((mode, gain), set()).add(channel)
    parts = [f"{'8b' if mode else f'g{gain}'}:{len(chans)}" for (mode, gain), chans in sorted(modes.items())]
    return f"{case.name}: {len(stream.words)} words, last block {stream.last_block}, modes {' '.join(parts)}"


def case_folder(capmax):
    """tests/cases for CAPMAX 3, the released design, and tests/cases/capmaxN for the others."""
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
    return folder if capmax == 3 else folder / f"capmax{capmax}"


def write_case(case, stream, folder, capmax):
    command = "python3 model/gen_cases.py" + ("" if capmax == 3 else f" --capmax {capmax}")
    how = (f"// generated by model/gen_cases.py ({command}), case {case.name}, "
           f"CAPMAX {capmax}, "
           f"seed {case.seed}, K {case.registers.integ_blocks}, {case.stream_beats} beats: {case.note}")
    with open(folder / f"{case.name}.set", "w") as handle:
        handle.write(how + "\n")
        for word in settings_words(case, stream):
            handle.write(f"{word:08x}\n")
    with open(folder / f"{case.name}.exp", "w") as handle:
        handle.write(how + "\n")
        for word in sorted(stream.words):
            handle.write(f"{word:016x}\n")


def check_workload(stream, capmax):
    """The workload must hold CAPMAX 8-bit channels a partition and gains 0 to 7."""
    eight_bit = {}
    gains = set()
    for channel, mode, gain in stream.modes_seen:
        if mode:
            eight_bit.setdefault(xm.partition_of(channel), set()).add(channel)
        else:
            gains.add(gain)
    assert all(len(eight_bit.get(p, ())) == capmax for p in range(xm.PARTITIONS)), eight_bit
    assert gains == set(range(8)), gains
    exported = {xm.unpack_word(w)["chan"] for w in stream.words}
    assert exported == set(range(xm.CHANNELS))


def check_worst(stream, capmax, table=WORST_EIGHT_BIT):
    """The worst arrangement must hold exactly the 8-bit channels of its table."""
    check_workload(stream, capmax)
    eight_bit = {(xm.partition_of(c), xm.local_channel(c)) for c, mode, _ in stream.modes_seen if mode}
    wanted = {(p, local) for p, chosen in enumerate(table[capmax]) for local in chosen}
    assert eight_bit == wanted, sorted(eight_bit ^ wanted)


def main():
    parser = argparse.ArgumentParser(description="write NAME.set and NAME.exp of every case")
    parser.add_argument("--out", help="default: tests/cases at CAPMAX 3, tests/cases/capmax5 at CAPMAX 5")
    parser.add_argument("--capmax", type=int, choices=(3, 5), help="default: from --define or rtl/xeng_pkg.sv")
    parser.add_argument("--define", action="append", metavar="NAME=VALUE",
                        help="build define, such as XENG_CELLS=8, that sets CELLS and so CAPMAX")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    args = parser.parse_args()

    capmax = args.capmax or package_capmax(args.define)
    folder = Path(args.out) if args.out else case_folder(capmax)
    folder.mkdir(parents=True, exist_ok=True)
    for case in build_cases(capmax):
        if args.cases and case.name not in args.cases:
            continue
        stream = run_case(case)
        if case.name == "workload":
            check_workload(stream, capmax)
        if case.name == "worst_boundaries":
            check_worst(stream, capmax)
        if case.name == "worst_sequence":
            check_worst(stream, capmax, SEQUENCE_EIGHT_BIT)
        write_case(case, stream, folder, capmax)
        print(summary(case, stream))


if __name__ == "__main__":
    main()

import json
import sys
from collections import deque
from dataclasses import dataclass, field

# CONSTANTS

PRBS = 273
SYMBOLS = 14
STREAMS = 32
LANES = 4
SLOTS = 5120
PENDING_DEPTH = 128
HEADER_BYTES = 36
HIGH = 1
LOW = 0

COUNTER_ADDRESS = {
    "CNT_CP_MSGS": 0x0180,
    "CNT_CP_SECTIONS": 0x0181,
    "CNT_DROP_LATE": 0x0182,
    "CNT_DROP_FULL": 0x0183,
    "CNT_DROP_BAD": 0x0184,
    "CNT_DROP_SLICE": 0x0185,
    "CNT_UP_PACKETS": 0x0186,
    "CNT_DROP_STALE": 0x0187,
    "CNT_MAP_TIMEOUT": 0x0188,
}

LANE_COUNTERS = ("prbs_staged", "beats_dropped", "prbs_discarded", "sections_closed", "stall_cycles")

CTRL_RESET = 0x00003402
BIST_CTRL = 0x0108


# SLOT NAMES

def slot_index(frame, subframe, slot):
    return (20 * frame + 2 * subframe + slot) % SLOTS


def slot_fields(index):
    index %= SLOTS
    return index // 20, (index % 20) // 2, index % 2


def slot_id(index):
    frame, subframe, slot = slot_fields(index)
    return (frame << 10) | (subframe << 6) | slot


def slot_distance(target, current):
    return (target - current) % SLOTS


# BLOCK FLOATING POINT

def magnitude(sample):
    return sample if sample >= 0 else ~sample


def compress_prb(samples, width):
    if len(samples) != 24:
        raise ValueError("a PRB has 24 samples")
    largest = max(magnitude(sample) for sample in samples)
    exponent = 16 - width
    for candidate in range(0, 16 - width + 1):
        if largest < 1 << (width - 1 + candidate):
            exponent = candidate
            break

    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    mantissas = []
    for sample in samples:
        if exponent > 0:
            value = (sample + (1 << (exponent - 1))) >> exponent
        else:
            value = sample
        mantissas.append(min(max(value, low), high))
    return exponent, mantissas


def pack_prb(exponent, mantissas, width):
    bits = 0
    for mantissa in mantissas:
        bits = (bits << width) | (mantissa & ((1 << width) - 1))
    count = 24 * width // 8
    return bytes([exponent & 0xF]) + bits.to_bytes(count, "big")


def prb_bytes(width9):
    return 28 if width9 else 25


# SLICE TABLE ENTRY

@dataclass
class SliceEntry:
    valid: int = 0
    high: int = 0
    pcp: int = 0
    vid: int = 0
    eaxc_upper: int = 0  # eAxC[15:7], DU port and band sector
    section_id: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(
            valid=word & 1,
            high=(word >> 1) & 1,
            pcp=(word >> 2) & 0x7,
            vid=(word >> 5) & 0xFFF,
            eaxc_upper=(word >> 17) & 0x1FF,
            section_id=(word >> 26) & 0xFFF,
        )

    def to_word(self):
        return (
            (self.valid & 1)
            | (self.high & 1) << 1
            | (self.pcp & 0x7) << 2
            | (self.vid & 0xFFF) << 5
            | (self.eaxc_upper & 0x1FF) << 17
            | (self.section_id & 0xFFF) << 26
        )


# C-PLANE MESSAGES

@dataclass
class Section:
    carrier: int
    slice: int
    frame: int
    subframe: int
    slot: int
    start_symbol: int
    start_prb: int
    num_prb: int
    num_symbol: int
    section_id: int = 0

    @property
    def target(self):
        return slot_index(self.frame, self.subframe, self.slot)

    def prb_range(self):
        if self.start_prb > PRBS - 1:
            return range(0)
        if self.num_prb == 0:
            return range(self.start_prb, PRBS)
        return range(self.start_prb, min(self.start_prb + self.num_prb, PRBS))

    def symbol_range(self):
        return range(self.start_symbol, min(self.start_symbol + self.num_symbol, SYMBOLS))


def parse_cplane(message):
    message = bytes(message)
    if len(message) < 34:
        return None
    if message[12:14] != b"\x81\x00" or message[16:18] != b"\xae\xfe":
        return None
    if message[18] >> 4 != 1 or message[19] != 2:
        return None
    if message[26] >> 7 != 0:
        return None
    if message[31] != 1:
        return None

    eaxc = int.from_bytes(message[22:24], "big")
    timing = int.from_bytes(message[28:30], "big")
    frame = message[27]
    subframe = timing >> 12
    slot = (timing >> 6) & 0x3F
    start_symbol = timing & 0x3F
    if subframe > 9 or slot > 1 or start_symbol > 13:
        return None

    count = message[30]
    if count == 0 or len(message) < 34 + 8 * count:
        return None

    sections = []
    for number in range(count):
        word = int.from_bytes(message[34 + 8 * number:42 + 8 * number], "big")
        sections.append(Section(
            carrier=(eaxc >> 6) & 1,
            slice=(eaxc >> 7) & 0x3F,
            frame=frame,
            subframe=subframe,
            slot=slot,
            start_symbol=start_symbol,
            start_prb=(word >> 40) & 0x3FF,
            num_prb=(word >> 32) & 0xFF,
            num_symbol=(word >> 16) & 0xF,
            section_id=(word >> 52) & 0xFFF,
        ))
    return sections


def build_cplane(carrier, slice_number, frame, subframe, slot, start_symbol, sections,
                 du_port=0, antenna=0, mac_da=0, mac_sa=0):
    """sections: (start_prb, num_prb, num_symbol, section_id) tuples."""
    eaxc = (du_port & 0x7) << 13 | (slice_number & 0x3F) << 7 | (carrier & 1) << 6 | (antenna & 0x3F)
    payload_size = 4 + 4 + 4 + 8 * len(sections)
    message = bytearray()
    message += mac_da.to_bytes(6, "big") + mac_sa.to_bytes(6, "big")
    message += b"\x81\x00\x00\x00\xae\xfe"
    message += bytes([0x10, 2]) + payload_size.to_bytes(2, "big")
    message += eaxc.to_bytes(2, "big") + b"\x00\x80"
    message += bytes([0x10, frame & 0xFF])
    message += ((subframe & 0xF) << 12 | (slot & 0x3F) << 6 | (start_symbol & 0x3F)).to_bytes(2, "big")
    message += bytes([len(sections), 1, 0, 0])
    for start_prb, num_prb, num_symbol, section_id in sections:
        word = (section_id & 0xFFF) << 52 | (start_prb & 0x3FF) << 40 | (num_prb & 0xFF) << 32
        word |= 0xFFF << 20 | (num_symbol & 0xF) << 16
        message += word.to_bytes(8, "big")
    return bytes(message)


# U-PLANE PACKETS

@dataclass
class UplaneSection:
    lane: int
    stream: int
    symbol: int
    stamp: int  # slot index
    start_prb: int
    slice: int
    high: int
    width9: int
    prbs: list = field(default_factory=list)
    sequence: int = 0

    @property
    def antenna(self):
        return 32 * (self.lane % 2) + self.stream

    @property
    def sequence_key(self):
        return self.slice, self.lane // 2, self.antenna


# SEQUENCE MEMORY

def sequence_place(slice_number, carrier, antenna):
    """(memory, word within it, lowest bit) of one count."""
    word = 8 * slice_number + 4 * carrier + (antenna >> 4)
    return word // 256, word % 256, 8 * (antenna & 0xF)


def sequence_gaps(packets):
    """Missing ecpriSeqid numbers per eAxC over packets in the order received.

    Returns (gaps, faults): gaps maps each eAxC to the numbers skipped, faults lists
    (index, eAxC, got, expected) where a packet repeats or goes back. Every eAxC
    starts at 0.
    """
    following = {}
    gaps = {}
    faults = []
    for index, packet in enumerate(packets):
        eaxc = int.from_bytes(packet[22:24], "big")
        expected = following.get(eaxc, 0)
        skipped = (packet[24] - expected) % 256
        if skipped >= 128:
            faults.append((index, eaxc, packet[24], expected))
        else:
            gaps[eaxc] = gaps.get(eaxc, 0) + skipped
        following[eaxc] = (packet[24] + 1) % 256
    return gaps, faults


def uplane_header(section, entry, mac_da, mac_sa):
    count = len(section.prbs)
    carrier = section.lane // 2
    antenna = 32 * (section.lane % 2) + section.stream
    frame, subframe, slot = slot_fields(section.stamp)

    header = bytearray()
    header += mac_da.to_bytes(6, "big") + mac_sa.to_bytes(6, "big")
    header += b"\x81\x00"
    header += ((entry.pcp & 0x7) << 13 | (entry.vid & 0xFFF)).to_bytes(2, "big")
    header += b"\xae\xfe\x10\x00"
    header += (14 + count * prb_bytes(section.width9)).to_bytes(2, "big")
    header += ((entry.eaxc_upper & 0x1FF) << 7 | carrier << 6 | antenna).to_bytes(2, "big")
    header += bytes([section.sequence & 0xFF, 0x80, 0x10])
    header += bytes([frame])
    header += (subframe << 12 | slot << 6 | section.symbol).to_bytes(2, "big")
    header += ((entry.section_id & 0xFFF) << 20 | section.start_prb << 8 | count).to_bytes(4, "big")
    header += bytes([0x91 if section.width9 else 0x81, 0])
    return bytes(header)


def uplane_packet(section, entry, mac_da, mac_sa):
    return uplane_header(section, entry, mac_da, mac_sa) + b"".join(section.prbs)


def uplane_beats(packet):
    """Split a packet into (tdata bytes, tkeep, tlast) beats of 32 bytes."""
    beats = []
    for offset in range(0, len(packet), 32):
        chunk = packet[offset:offset + 32]
        keep = (1 << len(chunk)) - 1
        beats.append((chunk.ljust(32, b"\x00"), keep, offset + 32 >= len(packet)))
    return beats


# MAP BANKS

class Bank:
    def __init__(self):
        self.fields = bytearray(SYMBOLS * PRBS)
        self.filled = False
        self.open = False
        self.slot = None

    def reset(self):
        self.filled = False
        self.open = False
        self.slot = None


# LANE

class Lane:
    def __init__(self, block, number):
        self.block = block
        self.number = number
        self.carrier = number // 2
        self.reset()

    def reset(self):
        self.counters = dict.fromkeys(LANE_COUNTERS, 0)
        self.idle = [False, False]
        self.done_streams = [set(), set()]
        self.active = None
        self.open_section = None
        self.synced = False

    def bank_opened(self, bank):
        self.idle[bank] = False
        self.done_streams[bank] = set()

    def start(self, stream, symbol, parity):
        self.finish_early()
        self.synced = True
        block = self.block
        self.active = {
            "stream": stream,
            "symbol": symbol,
            "parity": parity,
            "next_prb": 0,
            "enabled": block.enable,
            "width9": block.width9,
            "max_prb": block.max_prb,
            "stamp": block.stamp(parity),
        }

    def finish_early(self):
        if self.active is not None and self.active["next_prb"] < PRBS:
            self.close()
        self.active = None

    def close(self):
        section = self.open_section
        if section is None:
            return
        self.open_section = None
        self.counters["sections_closed"] += 1
        self.block.section_closed(section)

    def bank_released(self, bank):
        if self.active is not None and self.active["parity"] == bank:
            self.close()

    def prb(self, samples):
        active = self.active
        if active is None or active["next_prb"] >= PRBS:
            if active is None or active["enabled"]:
                self.counters["beats_dropped"] += 3
            return
        number = active["next_prb"]
        active["next_prb"] += 1

        if active["enabled"]:
            self.lookup(number, samples)

        if active["next_prb"] == PRBS:
            self.close()
            if active["symbol"] == SYMBOLS - 1:
                bank = active["parity"]
                self.done_streams[bank].add(active["stream"])
                if len(self.done_streams[bank]) == STREAMS:
                    self.idle[bank] = True
                    self.block.lane_idle(bank)

    def lookup(self, number, samples):
        active = self.active
        bank = self.block.banks[self.carrier][active["parity"]]
        if not bank.open:
            self.close()
            self.counters["beats_dropped"] += 3
            return

        value = bank.fields[active["symbol"] * PRBS + number]
        if not value & 0x80:
            self.close()
            self.counters["prbs_discarded"] += 1
            return

        section = self.open_section
        if section is not None:
            same = (section.high << 6 | section.slice) == value & 0x7F
            if not same or len(section.prbs) >= active["max_prb"]:
                self.close()
                section = None
        if section is None:
            section = UplaneSection(
                lane=self.number,
                stream=active["stream"],
                symbol=active["symbol"],
                stamp=active["stamp"],
                start_prb=number,
                slice=value & 0x3F,
                high=(value >> 6) & 1,
                width9=active["width9"],
            )
            self.open_section = section

        width = 9 if active["width9"] else 8
        exponent, mantissas = compress_prb(samples, width)
        section.prbs.append(pack_prb(exponent, mantissas, width))
        self.counters["prbs_staged"] += 1


# BLOCK

class UlfhModel:
    def __init__(self):
        self.slice_words = [0] * 64
        self.slice_data = [0, 0]
        self.core_reset_hit = 0
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.ctrl = CTRL_RESET
        self.mac_da = 0
        self.mac_sa = 0
        self.counters = dict.fromkeys(COUNTER_ADDRESS, 0)
        self.current = None
        self.symbol = 0
        self.immediate = deque()
        self.pending = deque()
        self.banks = [[Bank(), Bank()] for carrier in range(2)]
        self.waiting = False
        self.scan_done = True
        self.lanes = [Lane(self, number) for number in range(LANES)]
        self.sections = []
        self.sequence = {}
        self.bist_mode = 0
        self.packets = {HIGH: [[] for lane in range(LANES)], LOW: [[] for lane in range(LANES)]}

    # The engines leave March data in every macro, so leaving MBIST clears the bank
    # flags and the sequence counts.
    def leave_mbist(self):
        for bank in (bank for carrier in self.banks for bank in carrier):
            bank.reset()
        self.sequence = {}

    def register_reset(self):
        self.slice_data = [0, 0]
        self.core_reset_hit = 0

    # CONFIGURATION

    @property
    def enable(self):
        return self.ctrl & 1

    @property
    def width9(self):
        return (self.ctrl >> 1) & 1

    @property
    def max_prb(self):
        return (self.ctrl >> 8) & 0x7F

    def slice_entry(self, number):
        return SliceEntry.from_word(self.slice_words[number])

    def write_slice(self, number, entry):
        word = entry.to_word() if isinstance(entry, SliceEntry) else entry
        self.slice_words[number & 0x3F] = word & ((1 << 64) - 1)

    # REGISTERS

    def write_register(self, address, value):
        value &= 0xFFFFFFFF
        if address == 0x0001:
            if value & 1:
                self.core_reset_hit = 0
        elif address == 0x0010:
            self.slice_data[0] = value
        elif address == 0x0011:
            self.slice_data[1] = value
        elif address == 0x0012:
            self.write_slice(value & 0x3F, self.slice_data[1] << 32 | self.slice_data[0])
        elif address == 0x0100:
            max_prb = min(max((value >> 8) & 0x7F, 1), 64)
            self.ctrl = (value & 0x3) | max_prb << 8
        elif address == 0x0101:
            self.mac_da = (value & 0xFFFF) << 32 | (self.mac_da & 0xFFFFFFFF)
        elif address == 0x0102:
            self.mac_da = (self.mac_da & 0xFFFF00000000) | value
        elif address == 0x0103:
            self.mac_sa = (value & 0xFFFF) << 32 | (self.mac_sa & 0xFFFFFFFF)
        elif address == 0x0104:
            self.mac_sa = (self.mac_sa & 0xFFFF00000000) | value
        elif address == BIST_CTRL:
            if self.bist_mode and not value & 1:
                self.leave_mbist()
            self.bist_mode = value & 1

    def read_register(self, address):
        if address == 0x0000:
            return 0x554C4648
        if address == 0x0001:
            return self.core_reset_hit
        if address in (0x0010, 0x0011):
            return self.slice_data[address - 0x0010]
        if address == 0x0100:
            return self.ctrl
        if address == 0x0101:
            return self.mac_da >> 32
        if address == 0x0102:
            return self.mac_da & 0xFFFFFFFF
        if address == 0x0103:
            return self.mac_sa >> 32
        if address == 0x0104:
            return self.mac_sa & 0xFFFFFFFF
        if address == BIST_CTRL:
            return self.bist_mode
        for name, counter_address in COUNTER_ADDRESS.items():
            if address == counter_address:
                return self.counters[name] & 0xFFFFFFFF
        if 0x0190 <= address < 0x0190 + 8 * LANES:
            lane, counter = divmod(address - 0x0190, 8)
            if counter < len(LANE_COUNTERS):
                return self.lanes[lane].counters[LANE_COUNTERS[counter]] & 0xFFFFFFFF
            return 0
        if 0x0200 <= address < 0x0280:
            word = self.slice_words[(address - 0x0200) // 2]
            return (word >> 32) & 0xFFFFFFFF if address & 1 else word & 0xFFFFFFFF
        return 0

    # SLOT TIMING

    def stamp(self, parity):
        if self.current is None:
            return 0
        if parity == self.current % 2:
            return self.current
        return (self.current - 1) % SLOTS

    # Both carriers share a bank's flags, so the bank of the coming slot is released in all
    # four lanes at once. A time-out counts each carrier whose two lanes are not both idle.
    def strobe(self, frame, subframe, slot, symbol):
        self.symbol = symbol
        if symbol != 0:
            if symbol == 2 and self.waiting:
                self.time_out()
                self.after_release()
            return

        if self.waiting:
            self.time_out()

        self.current = slot_index(frame, subframe, slot)
        parity = self.current % 2
        for carrier in range(2):
            bank = self.banks[carrier][parity]
            if bank.filled and bank.slot == self.current:
                bank.open = True
                for lane in self.lanes_of(carrier):
                    lane.bank_opened(parity)

        self.scan_done = False
        self.drain(finishing=True)

        coming = 1 - parity
        self.waiting = self.banks[0][coming].open
        if not self.waiting or all(lane.idle[coming] for lane in self.lanes):
            self.release()
        self.after_release()

    def lanes_of(self, carrier):
        return self.lanes[2 * carrier:2 * carrier + 2]

    def lane_idle(self, bank):
        if self.current is None or not self.waiting:
            return
        if bank != (self.current + 1) % 2:
            return
        if all(lane.idle[bank] for lane in self.lanes):
            self.release()
            self.after_release()

    def time_out(self):
        coming = (self.current + 1) % 2
        for carrier in range(2):
            if not all(lane.idle[coming] for lane in self.lanes_of(carrier)):
                self.counters["CNT_MAP_TIMEOUT"] += 1
        self.release()

    def release(self):
        self.waiting = False
        coming = (self.current + 1) % SLOTS
        number = coming % 2
        for carrier in range(2):
            bank = self.banks[carrier][number]
            bank.open = False
            for lane in self.lanes_of(carrier):
                lane.bank_released(number)
            bank.fields = bytearray(SYMBOLS * PRBS)
            bank.filled = True
            bank.slot = coming

    def after_release(self):
        if self.scan_done or self.waiting:
            return
        self.scan_done = True
        kept = deque()
        for section in self.pending:
            distance = slot_distance(section.target, self.current)
            if distance == 1:
                self.write_section(section)
            elif 2 <= distance < SLOTS // 2:
                kept.append(section)
            else:
                self.counters["CNT_DROP_LATE"] += 1
        self.pending = kept
        self.drain()

    # C-PLANE AND EXPANDER

    def cplane(self, message):
        if not self.enable:
            return
        sections = parse_cplane(message)
        if sections is None:
            self.counters["CNT_DROP_BAD"] += 1
            return
        self.counters["CNT_CP_MSGS"] += 1
        for section in sections:
            self.counters["CNT_CP_SECTIONS"] += 1
            self.classify(section)
        self.drain()

    def classify(self, section):
        if self.current is None:
            self.counters["CNT_DROP_LATE"] += 1
            return
        distance = slot_distance(section.target, self.current)
        if distance == 1:
            self.immediate.append(section)
        elif distance == 0 and section.start_symbol >= self.symbol + 2:
            self.immediate.append(section)
        elif 2 <= distance < SLOTS // 2:
            if len(self.pending) >= PENDING_DEPTH:
                self.counters["CNT_DROP_FULL"] += 1
            else:
                self.pending.append(section)
        else:
            self.counters["CNT_DROP_LATE"] += 1

    # Entries for the coming slot wait, in order, for its bank and its scan. An entry for the
    # current slot goes past them, because its symbol may come before the coming slot's bank
    # is released.
    def drain(self, finishing=False):
        waiting = deque()
        while self.immediate:
            section = self.immediate.popleft()
            bank = self.banks[section.carrier][section.target % 2]
            ready = bank.slot == section.target and (bank.open or bank.filled)
            coming = self.current is not None and slot_distance(section.target, self.current) == 1
            if ready and (not coming or self.scan_done) and not (coming and waiting):
                self.write_section(section)
            elif coming and not finishing:
                waiting.append(section)
            else:
                self.counters["CNT_DROP_LATE"] += 1
        self.immediate = waiting

    def write_section(self, section):
        entry = self.slice_entry(section.slice)
        if not entry.valid:
            self.counters["CNT_DROP_SLICE"] += 1
            return
        value = 0x80 | entry.high << 6 | section.slice
        bank = self.banks[section.carrier][section.target % 2]
        for symbol in section.symbol_range():
            for prb in section.prb_range():
                bank.fields[symbol * PRBS + prb] = value

    # IQ INPUT

    def iq(self, lane, stream, symbol, parity, prbs, first=True):
        """prbs: PRBs in order, each 24 samples I0, Q0 to I11, Q11."""
        target = self.lanes[lane]
        if first:
            target.start(stream, symbol, parity)
        elif not target.synced:
            target.counters["beats_dropped"] += 3 * len(prbs)
            return
        for samples in prbs:
            target.prb(samples)

    # EGRESS

    # Numbers follow the lane's order, which is the framer's for every eAxC. A section
    # dropped as stale keeps its number, so the receiver sees the gap.
    def section_closed(self, section):
        key = section.sequence_key
        section.sequence = self.sequence.get(key, 0)
        self.sequence[key] = (section.sequence + 1) % 256
        self.sections.append(section)
        entry = self.slice_entry(section.slice)
        packet = uplane_packet(section, entry, self.mac_da, self.mac_sa)
        self.packets[section.high][section.lane].append(packet)
        self.counters["CNT_UP_PACKETS"] += 1

    def expected(self):
        return {
            "high": [[packet.hex() for packet in lane] for lane in self.packets[HIGH]],
            "low": [[packet.hex() for packet in lane] for lane in self.packets[LOW]],
            "counters": dict(self.counters),
            "lane_counters": [dict(lane.counters) for lane in self.lanes],
        }


# STIMULUS

def xorshift_samples(seed, count):
    """Full-scale random samples, reproducible in a testbench."""
    state = seed & 0xFFFFFFFF or 1
    samples = []
    for index in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        value = state & 0xFFFF
        samples.append(value - 0x10000 if value & 0x8000 else value)
    return samples


def peak_slice(carrier, symbol, prb):
    return (18 * symbol + prb // 16 + 32 * carrier) % 64


def peak_messages(frame, subframe, slot):
    """The peak workload's C-plane for one slot, one single-PRB section a message."""
    messages = []
    for carrier in range(2):
        for symbol in range(SYMBOLS):
            for prb in range(PRBS):
                slice_number = peak_slice(carrier, symbol, prb)
                messages.append(build_cplane(carrier, slice_number, frame, subframe, slot, symbol,
                                             [(prb, 1, 1, 0)]))
    return messages


def run_events(model, events):
    for event in events:
        kind = event["event"]
        if kind == "strobe":
            model.strobe(event["frame"], event["subframe"], event["slot"], event["symbol"])
        elif kind == "cplane":
            if "hex" in event:
                model.cplane(bytes.fromhex(event["hex"]))
            else:
                model.cplane(build_cplane(event["carrier"], event["slice"], event["frame"],
                                          event["subframe"], event["slot"], event["start_symbol"],
                                          [tuple(section) for section in event["sections"]]))
        elif kind == "write":
            model.write_register(int(str(event["address"]), 0), int(str(event["value"]), 0))
        elif kind == "slice":
            model.write_slice(event["index"], SliceEntry(**event["entry"]))
        elif kind == "iq":
            count = event.get("prbs", PRBS)
            first = event.get("first_prb", 0)
            if "samples" in event:
                samples = event["samples"]
            else:
                samples = xorshift_samples(event["seed"], 24 * count)
            prbs = [samples[24 * index:24 * index + 24] for index in range(count)]
            model.iq(event["lane"], event["stream"], event["symbol"], event["parity"], prbs, first == 0)
        elif kind == "core_reset":
            model.core_reset()
        elif kind == "reg_reset":
            model.register_reset()
        else:
            raise ValueError(f"unknown event {kind}")
    return model


def load_events(path):
    with open(path) as handle:
        text = handle.read()
    if text.lstrip().startswith("["):
        return json.loads(text)
    return [json.loads(line) for line in text.splitlines() if line.strip() and not line.startswith("#")]


def main(arguments=None):
    import argparse

    parser = argparse.ArgumentParser(description="Expected U-plane packets for a stimulus file")
    parser.add_argument("stimulus", help="JSON list or JSON lines of events")
    parser.add_argument("--output", "-o", help="write the expected packets as JSON here")
    parser.add_argument("--lines", action="store_true",
                        help="print one packet a line as: class lane hex")
    options = parser.parse_args(arguments)

    model = run_events(UlfhModel(), load_events(options.stimulus))
    result = model.expected()
    if options.lines:
        for name in ("high", "low"):
            for lane, packets in enumerate(result[name]):
                for packet in packets:
                    print(name, lane, packet)
    if options.output:
        with open(options.output, "w") as handle:
            json.dump(result, handle, indent=1)
    if not options.lines and not options.output:
        json.dump(result["counters"], sys.stdout, indent=1)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())

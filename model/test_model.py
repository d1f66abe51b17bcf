import json
import pathlib
import subprocess
import sys

import pytest

from model.ulfh_model import (
    HIGH,
    LOW,
    PRBS,
    SYMBOLS,
    SliceEntry,
    UlfhModel,
    UplaneSection,
    build_cplane,
    compress_prb,
    pack_prb,
    parse_cplane,
    peak_slice,
    run_events,
    sequence_gaps,
    sequence_place,
    slot_distance,
    slot_fields,
    slot_id,
    slot_index,
    uplane_beats,
    uplane_header,
    xorshift_samples,
)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def case(name):
    return json.loads((CASES / name).read_text())


def packet_prbs(packet):
    return packet[33]


def packet_start_prb(packet):
    return int.from_bytes(packet[30:34], "big") >> 8 & 0x3FF


# BLOCK FLOATING POINT

@pytest.mark.parametrize("name", ["bfp_9bit.json", "bfp_8bit.json", "bfp_saturate.json", "bfp_exponent0.json"])
def test_bfp_hand_cases(name):
    data = case(name)
    exponent, mantissas = compress_prb(data["samples"], data["width"])
    assert exponent == data["exponent"]
    assert mantissas == data["mantissas"]
    if "packed" in data:
        assert pack_prb(exponent, mantissas, data["width"]).hex() == data["packed"]


def test_bfp_sizes_and_range():
    samples = xorshift_samples(11, 24 * 50)
    for width, size in ((9, 28), (8, 25)):
        for index in range(50):
            exponent, mantissas = compress_prb(samples[24 * index:24 * index + 24], width)
            assert 0 <= exponent <= 16 - width
            assert all(-(1 << (width - 1)) <= value < 1 << (width - 1) for value in mantissas)
            assert len(pack_prb(exponent, mantissas, width)) == size


def test_bfp_exponent_is_smallest():
    samples = [0] * 24
    samples[5] = 255
    assert compress_prb(samples, 9)[0] == 0
    samples[5] = 256
    assert compress_prb(samples, 9)[0] == 1
    samples[5] = -257
    assert compress_prb(samples, 9)[0] == 1
    samples[5] = -256
    assert compress_prb(samples, 9)[0] == 0


# SLOT NAMES

def test_slot_names():
    assert slot_index(0, 0, 0) == 0
    assert slot_index(255, 9, 1) == 5119
    assert slot_fields(slot_index(42, 3, 1)) == (42, 3, 1)
    assert slot_id(slot_index(42, 3, 1)) == 42 << 10 | 3 << 6 | 1
    assert slot_distance(0, 5119) == 1
    assert slot_distance(5119, 0) == 5119


# C-PLANE

def test_cplane_hand_message():
    data = case("cplane_two_sections.json")
    sections = parse_cplane(bytes.fromhex(data["hex"]))
    assert len(sections) == len(data["sections"])
    for section, expected in zip(sections, data["sections"]):
        assert section.carrier == data["carrier"]
        assert section.slice == data["slice"]
        assert (section.frame, section.subframe, section.slot) == (data["frame"], data["subframe"], data["slot"])
        assert section.start_symbol == data["start_symbol"]
        assert section.section_id == expected["section_id"]
        assert section.start_prb == expected["start_prb"]
        assert section.num_prb == expected["num_prb"]
        assert section.num_symbol == expected["num_symbol"]
        prbs = section.prb_range()
        symbols = section.symbol_range()
        assert [prbs[0], prbs[-1]] == expected["prbs"]
        assert [symbols[0], symbols[-1]] == expected["symbols"]


def test_cplane_builder_matches_hand_message():
    data = case("cplane_two_sections.json")
    built = build_cplane(1, 5, 42, 3, 1, 4, [(10, 20, 2, 0x123), (260, 0, 1, 1)],
                         antenna=3, mac_da=0x020000000001, mac_sa=0x020000000002)
    hand = bytes.fromhex(data["hex"])
    assert built[:22] == hand[:12] + b"\x81\x00\x00\x00" + hand[16:22]
    assert built[22:] == hand[22:len(built)]


@pytest.mark.parametrize("offset, value", [(12, 0x88), (16, 0x88), (18, 0x20), (19, 0), (26, 0x90), (31, 3), (30, 0)])
def test_cplane_checks(offset, value):
    message = bytearray(bytes.fromhex(case("cplane_two_sections.json")["hex"]))
    message[offset] = value
    assert parse_cplane(bytes(message)) is None


def test_cplane_short_and_bad_timing():
    message = bytes.fromhex(case("cplane_two_sections.json")["hex"])
    assert parse_cplane(message[:49]) is None
    assert parse_cplane(message[:50]) is not None
    bad = bytearray(message)
    bad[28:30] = (10 << 12 | 1 << 6 | 4).to_bytes(2, "big")
    assert parse_cplane(bytes(bad)) is None
    bad[28:30] = (3 << 12 | 1 << 6 | 14).to_bytes(2, "big")
    assert parse_cplane(bytes(bad)) is None


def test_section_past_last_prb_covers_nothing():
    section = parse_cplane(build_cplane(0, 1, 0, 0, 0, 0, [(300, 5, 1, 0)]))[0]
    assert list(section.prb_range()) == []


# U-PLANE

def test_uplane_hand_header():
    data = case("uplane_header.json")
    section = UplaneSection(
        lane=data["lane"],
        stream=data["stream"],
        symbol=data["symbol"],
        stamp=slot_index(data["frame"], data["subframe"], data["slot"]),
        start_prb=data["start_prb"],
        slice=0,
        high=1,
        width9=data["width9"],
        prbs=[bytes(28)] * data["prbs"],
    )
    entry = SliceEntry(**data["slice"])
    header = uplane_header(section, entry, int(data["mac_da"], 16), int(data["mac_sa"], 16))
    assert len(header) == 36
    assert header.hex() == data["header"]
    section.sequence = 0xA7
    header = uplane_header(section, entry, int(data["mac_da"], 16), int(data["mac_sa"], 16))
    assert header[24] == 0xA7 and header[:24] + header[25:] == bytes.fromhex(data["header"])[:24] + bytes.fromhex(data["header"])[25:]


def test_uplane_beats():
    packet = bytes(range(36 + 2 * 28))
    beats = uplane_beats(packet)
    assert len(beats) == 3
    assert [beat[2] for beat in beats] == [False, False, True]
    assert beats[0][1] == (1 << 32) - 1
    assert beats[2][1] == (1 << 28) - 1


def test_slice_entry_round_trip():
    entry = SliceEntry(valid=1, high=1, pcp=6, vid=0xABC, eaxc_upper=0x155, section_id=0xFED)
    assert SliceEntry.from_word(entry.to_word()) == entry
    assert entry.to_word() >> 38 == 0


# SCENARIOS

def test_sections_example():
    data = case("sections_example.json")
    model = run_events(UlfhModel(), data["events"])
    expect = data["expect"]
    low = model.packets[LOW][0]
    high = model.packets[HIGH][0]
    assert [packet_prbs(packet) for packet in low] == expect["low"]
    assert [packet_prbs(packet) for packet in high] == expect["high"]
    assert [packet_start_prb(packet) for packet in high] == expect["start_prb_high"]
    for name, value in expect["lane0"].items():
        assert model.lanes[0].counters[name] == value
    assert model.counters["CNT_UP_PACKETS"] == 6
    assert all(len(packet) == 36 + 28 * packet_prbs(packet) for packet in low + high)


def test_section_payload_is_compressed_iq():
    data = case("sections_example.json")
    model = run_events(UlfhModel(), data["events"])
    samples = xorshift_samples(7, 24 * PRBS)
    first = model.packets[HIGH][0][0]
    exponent, mantissas = compress_prb(samples[24 * 32:24 * 33], 9)
    assert first[36:64] == pack_prb(exponent, mantissas, 9)


def test_classes_at_arrival():
    data = case("classes.json")
    model = run_events(UlfhModel(), data["events"])
    expect = data["expect"]
    for name, value in expect["counters"].items():
        assert model.counters[name] == value, name
    assert len(model.pending) == expect["pending"]

    symbol, prb = expect["current_field"]
    assert model.banks[0][0].fields[symbol * PRBS + prb] == 0x80 | 1 << 6 | 1
    symbol, prb = expect["coming_field"]
    assert model.banks[0][1].fields[symbol * PRBS + prb] == 0x80 | 1 << 6 | 1
    assert model.banks[0][0].fields[4 * PRBS + 1] == 0


def test_release_closes_open_section_and_late_iq_is_stamped():
    data = case("release_open_section.json")
    model = run_events(UlfhModel(), data["events"])
    expect = data["expect"]
    assert [packet_prbs(packet) for packet in model.packets[LOW][1]] == expect["low"]
    assert [packet_prbs(packet) for packet in model.packets[HIGH][1]] == expect["high"]
    for name, value in expect["counters"].items():
        assert model.counters[name] == value
    for name, value in expect["lane1"].items():
        assert model.lanes[1].counters[name] == value
    frame, subframe, slot = expect["stamp"]
    packet = model.packets[HIGH][1][0]
    assert packet[27] == frame
    assert int.from_bytes(packet[28:30], "big") >> 6 == subframe << 6 | slot


def started_model(width9=1, max_prb=52):
    model = UlfhModel()
    model.write_register(0x0100, max_prb << 8 | width9 << 1 | 1)
    for number in range(64):
        model.write_slice(number, SliceEntry(valid=1, high=number % 2, vid=number, section_id=number))
    model.strobe(0, 0, 0, 0)
    return model


def test_pending_section_reaches_its_slot():
    model = started_model()
    model.cplane(build_cplane(0, 6, 0, 1, 1, 2, [(10, 3, 1, 0)]))
    assert len(model.pending) == 1
    model.strobe(0, 0, 1, 0)
    model.strobe(0, 1, 0, 0)
    assert len(model.pending) == 1
    assert model.banks[0][1].fields[2 * PRBS + 10] == 0
    model.strobe(0, 1, 0, 1)
    model.strobe(0, 1, 0, 2)
    assert len(model.pending) == 0
    assert model.banks[0][1].fields[2 * PRBS + 10] == 0x86
    assert model.banks[0][1].fields[2 * PRBS + 13] == 0


def test_later_section_wins_across_classes():
    model = started_model()
    model.cplane(build_cplane(0, 6, 0, 1, 0, 0, [(0, 4, 1, 0)]))
    model.strobe(0, 0, 1, 0)
    model.cplane(build_cplane(0, 7, 0, 1, 0, 0, [(2, 4, 1, 0)]))
    model.strobe(0, 1, 0, 0)
    fields = model.banks[0][0].fields
    assert list(fields[0:7]) == [0x86, 0x86, 0xC7, 0xC7, 0xC7, 0xC7, 0]


def enter_slot(model, index, symbols=(0,)):
    frame, subframe, slot = slot_fields(index)
    for symbol in symbols:
        model.strobe(frame, subframe, slot, symbol)


def message(carrier, slice_number, index, start_symbol, sections):
    frame, subframe, slot = slot_fields(index)
    return build_cplane(carrier, slice_number, frame, subframe, slot, start_symbol, sections)


def single_prbs(count, step=2):
    return [(step * number, 1, 1, number) for number in range(count)]


@pytest.mark.parametrize("count, whole", [(18, 17), (40, 39), (60, 50), (17, 16), (40, 5), (40, 12)])
def test_cut_message_takes_no_effect(count, whole):
    model = started_model()
    model.cplane(message(0, 6, 1, 2, single_prbs(count))[:34 + 8 * whole + 3])
    assert model.counters["CNT_DROP_BAD"] == 1
    assert model.counters["CNT_CP_MSGS"] == model.counters["CNT_CP_SECTIONS"] == 0
    assert not any(model.banks[0][1].fields)
    assert not model.immediate


def test_message_of_255_sections_is_written_whole():
    model = started_model()
    model.cplane(message(1, 6, 1, 4, single_prbs(255, step=1)))
    fields = model.banks[1][1].fields[4 * PRBS:5 * PRBS]
    assert list(fields) == [0x86] * 255 + [0] * (PRBS - 255)
    assert model.counters["CNT_CP_SECTIONS"] == 255


def test_message_late_at_its_last_beat():
    model = started_model()
    late = message(0, 6, 1, 0, [(2 * number, 2, 1, number) for number in range(40)])
    enter_slot(model, 1)
    model.cplane(late)
    assert model.counters["CNT_DROP_LATE"] == 40
    assert not any(model.banks[0][1].fields)


def test_full_queue_keeps_no_immediate_section_out():
    model = started_model()
    for number in range(8):
        model.cplane(message(number % 2, number, 3, 0, single_prbs(16)))
    assert len(model.pending) == 128
    enter_slot(model, 1)
    model.cplane(message(0, 2, 2, 0, [(22 * number, 10, 1 + number % 3, number) for number in range(12)]))
    assert model.counters["CNT_DROP_FULL"] == 0
    fields = model.banks[0][0].fields
    assert fields[0:10] == bytes([0x82] * 10) and fields[2 * PRBS + 22 * 11] == 0x82
    model.cplane(message(1, 2, 3, 0, [(0, 1, 1, 0)]))
    assert model.counters["CNT_DROP_FULL"] == 1


def test_later_pending_message_wins():
    model = started_model(max_prb=64)
    enter_slot(model, 1)
    model.cplane(message(1, 9, 4, 10, [(14, 0, 1, 0), (29, 245, 1, 1)]))
    model.cplane(message(1, 25, 4, 5, [(255, 21, 7, 0), (229, 47, 1, 1), (17, 235, 1, 2), (150, 0, 1, 3)]))
    for index in (2, 3, 4):
        enter_slot(model, index, (0, 2))
    model.iq(2, 0, 10, 0, [[9] * 24] * PRBS)
    sections = [(section.start_prb, len(section.prbs), section.slice) for section in model.sections]
    assert sections == [(14, 64, 9), (78, 64, 9), (142, 64, 9), (206, 49, 9), (255, 18, 25)]


def test_current_slot_section_goes_past_the_coming_slot():
    model = started_model(max_prb=64)
    enter_slot(model, 1)
    model.cplane(message(0, 1, 3, 0, [(0, 0, 14, 0)]))
    enter_slot(model, 2)
    model.cplane(message(0, 3, 3, 0, [(0, 0, 14, 0)]))
    model.cplane(message(0, 5, 2, 2, [(0, 0, 1, 0)]))
    assert model.banks[0][0].fields[2 * PRBS:3 * PRBS] == bytes([0xC5] * PRBS)
    assert len(model.immediate) == 1 and len(model.pending) == 1
    enter_slot(model, 2, (1, 2))
    assert model.counters["CNT_MAP_TIMEOUT"] == 2
    assert model.banks[0][1].fields == bytes([0xC3] * SYMBOLS * PRBS)
    assert not model.immediate and not model.pending
    enter_slot(model, 2, (3,))
    model.iq(0, 7, 2, 0, [[9] * 24] * PRBS)
    assert [(len(section.prbs), section.slice) for section in model.sections] == [(64, 5)] * 4 + [(17, 5)]


def test_invalid_slice_dropped_at_write():
    model = started_model()
    model.write_slice(9, SliceEntry(valid=0))
    model.cplane(build_cplane(1, 9, 0, 0, 1, 0, [(0, 1, 1, 0)]))
    assert model.counters["CNT_DROP_SLICE"] == 1
    assert model.banks[1][1].fields[0] == 0


def test_bank_opens_only_at_its_strobe():
    model = started_model()
    model.cplane(build_cplane(0, 4, 0, 0, 1, 0, [(0, 0, 14, 0)]))
    model.iq(0, 0, 0, 1, [[100] * 24] * 3)
    assert model.lanes[0].counters["beats_dropped"] == 9
    assert model.sections == []
    model.strobe(0, 0, 1, 0)
    model.iq(0, 0, 0, 1, [[100] * 24] * 3)
    assert len(model.lanes[0].open_section.prbs) == 3


def end_symbol13(model, lanes, parity):
    for lane in lanes:
        for stream in range(32):
            model.iq(lane, stream, 13, parity, [[0] * 24] * PRBS)


def test_idle_report_cleared_by_reset_and_unopened_bank_released_at_once():
    model = started_model()
    assert all(lane.idle == [False, False] for lane in model.lanes)
    model.strobe(0, 0, 1, 0)
    model.strobe(0, 0, 1, 2)
    assert model.counters["CNT_MAP_TIMEOUT"] == 0
    assert model.banks[0][0].filled and model.banks[1][0].filled


def test_carriers_share_the_release_when_one_is_late():
    model = started_model()
    model.strobe(0, 0, 1, 0)
    assert model.banks[0][1].open and model.banks[1][1].open
    end_symbol13(model, [0, 1], 1)
    model.strobe(0, 1, 0, 0)
    assert model.banks[0][1].open and model.banks[1][1].open
    model.strobe(0, 1, 0, 1)
    end_symbol13(model, [2, 3], 1)
    assert not model.banks[0][1].open and not model.banks[1][1].open
    assert model.banks[0][1].slot == model.banks[1][1].slot == slot_index(0, 1, 1)
    model.strobe(0, 1, 0, 2)
    assert model.counters["CNT_MAP_TIMEOUT"] == 0


def test_time_out_counts_only_the_carrier_not_idle():
    model = started_model()
    model.strobe(0, 0, 1, 0)
    end_symbol13(model, [0, 1], 1)
    end_symbol13(model, [2], 1)
    model.strobe(0, 1, 0, 0)
    model.strobe(0, 1, 0, 1)
    assert model.banks[0][1].open and model.banks[1][1].open
    model.strobe(0, 1, 0, 2)
    assert not model.banks[0][1].open and not model.banks[1][1].open
    assert model.counters["CNT_MAP_TIMEOUT"] == 1


def test_first_slot_after_reset_is_dropped():
    model = started_model()
    model.iq(0, 0, 0, 0, [[1] * 24] * PRBS)
    assert model.lanes[0].counters["beats_dropped"] == 3 * PRBS


def test_max_prb_and_end_of_stream_symbol():
    model = started_model(max_prb=64)
    model.cplane(build_cplane(0, 8, 0, 0, 1, 3, [(0, 0, 1, 0)]))
    model.strobe(0, 0, 1, 0)
    model.iq(1, 4, 3, 1, [[7] * 24] * PRBS)
    sizes = [len(section.prbs) for section in model.sections]
    assert sizes == [64, 64, 64, 64, 17]
    assert all(section.stream == 4 and section.symbol == 3 for section in model.sections)


def test_early_first_beat_closes_section():
    model = started_model()
    model.cplane(build_cplane(0, 8, 0, 0, 1, 0, [(0, 0, 2, 0)]))
    model.strobe(0, 0, 1, 0)
    model.iq(0, 1, 0, 1, [[7] * 24] * 10)
    model.iq(0, 1, 1, 1, [[7] * 24] * 5)
    assert [len(section.prbs) for section in model.sections] == [10]


def test_disabled_lane_counts_nothing():
    model = started_model()
    model.cplane(build_cplane(0, 8, 0, 0, 1, 0, [(0, 0, 1, 0)]))
    model.strobe(0, 0, 1, 0)
    model.write_register(0x0100, 0x3402)
    model.iq(0, 1, 0, 1, [[7] * 24] * PRBS)
    assert model.sections == []
    assert model.lanes[0].counters == dict.fromkeys(model.lanes[0].counters, 0)


def test_width8_packets():
    model = started_model(width9=0)
    model.cplane(build_cplane(1, 10, 0, 0, 1, 0, [(0, 5, 1, 0)]))
    model.strobe(0, 0, 1, 0)
    model.iq(2, 0, 0, 1, [[300] * 24] * PRBS)
    packet = model.packets[LOW][2][0]
    assert len(packet) == 36 + 5 * 25
    assert packet[34] == 0x81
    assert int.from_bytes(packet[20:22], "big") == 14 + 5 * 25
    assert int.from_bytes(packet[22:24], "big") & 0x7F == 1 << 6 | 0


# REGISTERS AND RESETS

def test_ctrl_clamps_max_prb():
    model = UlfhModel()
    assert model.read_register(0x0100) == 0x3402
    model.write_register(0x0100, 273 << 8)
    assert model.max_prb == 17
    model.write_register(0x0100, 0x7F << 8)
    assert model.max_prb == 64
    model.write_register(0x0100, 0)
    assert model.max_prb == 1


def test_slice_registers():
    model = UlfhModel()
    model.write_register(0x0010, 0x89ABCDEF)
    model.write_register(0x0011, 0x01234567)
    model.write_register(0x0012, 17)
    assert model.read_register(0x0200 + 34) == 0x89ABCDEF
    assert model.read_register(0x0201 + 34) == 0x01234567
    assert model.read_register(0x0012) == 0


def test_core_reset_keeps_slice_table_and_register_domain():
    model = started_model()
    model.write_register(0x0010, 5)
    model.cplane(build_cplane(0, 2, 0, 0, 1, 0, [(0, 1, 1, 0)]))
    model.core_reset()
    assert model.read_register(0x0100) == 0x3402
    assert model.read_register(0x0181) == 0
    assert model.read_register(0x0010) == 5
    assert model.slice_entry(2).valid == 1
    assert model.current is None
    model.register_reset()
    assert model.read_register(0x0010) == 0
    assert model.slice_entry(2).valid == 1


# SEQUENCE NUMBERS

def sequence_model(max_prb):
    model = started_model(max_prb=max_prb)
    model.cplane(build_cplane(0, 8, 0, 0, 1, 3, [(0, 0, 2, 0)]))
    model.cplane(build_cplane(1, 8, 0, 0, 1, 3, [(0, 20, 1, 0)]))
    model.strobe(0, 0, 1, 0)
    return model


def numbers(packets):
    return [packet[24] for packet in packets]


def test_sequence_counts_per_slice_carrier_antenna():
    model = sequence_model(16)
    model.iq(0, 4, 3, 1, [[5] * 24] * PRBS)
    model.iq(0, 5, 3, 1, [[5] * 24] * PRBS)
    model.iq(0, 4, 4, 1, [[5] * 24] * PRBS)
    model.iq(2, 4, 3, 1, [[5] * 24] * PRBS)
    packets = model.packets[LOW][0]
    assert numbers(packets) == list(range(18)) + list(range(18)) + list(range(18, 36))
    assert numbers(model.packets[LOW][2]) == [0, 1]
    assert all(packet[25] == 0x80 for packet in packets)


def test_sequence_wraps_at_256():
    model = sequence_model(1)
    model.iq(1, 31, 3, 1, [[5] * 24] * PRBS)
    assert numbers(model.packets[LOW][1]) == list(range(256)) + list(range(17))


def test_sequence_cleared_by_core_reset_and_mbist():
    model = sequence_model(64)
    model.iq(0, 0, 3, 1, [[5] * 24] * PRBS)
    assert numbers(model.packets[LOW][0]) == [0, 1, 2, 3, 4]

    model.write_register(0x0108, 1)
    model.write_register(0x0108, 3)
    assert model.read_register(0x0108) == 1
    model.write_register(0x0108, 0)
    assert not any(bank.filled or bank.open for carrier in model.banks for bank in carrier)
    model.iq(0, 0, 3, 1, [[5] * 24] * PRBS)
    assert model.lanes[0].counters["beats_dropped"] == 3 * PRBS
    model.write_register(0x0100, 64 << 8 | 3)
    model.strobe(0, 0, 1, 0)
    model.cplane(build_cplane(0, 8, 0, 1, 0, 3, [(0, 0, 1, 0)]))
    model.strobe(0, 1, 0, 0)
    model.iq(0, 0, 3, 0, [[5] * 24] * PRBS)
    assert numbers(model.packets[LOW][0][5:]) == [0, 1, 2, 3, 4]

    model.core_reset()
    model.write_register(0x0100, 64 << 8 | 3)
    model.strobe(0, 0, 0, 0)
    model.cplane(build_cplane(0, 8, 0, 0, 1, 3, [(0, 0, 1, 0)]))
    model.strobe(0, 0, 1, 0)
    model.iq(0, 0, 3, 1, [[5] * 24] * PRBS)
    assert numbers(model.packets[LOW][0]) == [0, 1, 2, 3, 4]


def test_sequence_belongs_to_the_slice_entry():
    model = sequence_model(64)
    model.iq(0, 2, 3, 1, [[5] * 24] * PRBS)
    model.write_slice(8, SliceEntry(valid=1, high=0, eaxc_upper=0x1A5))
    model.iq(0, 2, 4, 1, [[5] * 24] * PRBS)
    packets = model.packets[LOW][0]
    assert numbers(packets) == list(range(10))
    assert int.from_bytes(packets[5][22:24], "big") >> 7 == 0x1A5


def test_sequence_place():
    assert sequence_place(0, 0, 0) == (0, 0, 0)
    assert sequence_place(5, 1, 37) == (0, 46, 40)
    assert sequence_place(31, 1, 63) == (0, 255, 120)
    assert sequence_place(32, 0, 16) == (1, 1, 0)
    assert sequence_place(63, 1, 63) == (1, 255, 120)


def test_sequence_gaps():
    model = sequence_model(16)
    model.iq(0, 4, 3, 1, [[5] * 24] * PRBS)
    model.iq(0, 6, 3, 1, [[5] * 24] * PRBS)
    packets = model.packets[LOW][0]
    assert sequence_gaps(packets) == ({4: 0, 6: 0}, [])

    stale = packets[:3] + packets[5:18] + packets[18:]
    gaps, faults = sequence_gaps(stale)
    assert gaps[4] == 2 and gaps[6] == 0 and faults == []

    gaps, faults = sequence_gaps(packets[:4] + packets[3:])
    assert faults == [(4, 4, 3, 4)]
    gaps, faults = sequence_gaps(packets[18:19] + packets[1:2])
    assert gaps == {6: 0, 4: 1}


# PEAK WORKLOAD

def test_peak_workload_sections():
    model = UlfhModel()
    model.write_register(0x0100, 0x3403)
    for number in range(64):
        model.write_slice(number, SliceEntry(valid=1, high=number % 2))
    model.strobe(0, 0, 0, 0)
    for carrier in range(2):
        for symbol in range(14):
            for prb in range(PRBS):
                model.cplane(build_cplane(carrier, peak_slice(carrier, symbol, prb), 0, 0, 1, symbol,
                                          [(prb, 1, 1, 0)]))
    assert model.counters["CNT_CP_SECTIONS"] == 7644
    model.strobe(0, 0, 1, 0)
    model.iq(0, 0, 5, 1, [xorshift_samples(1, 24)] * PRBS)
    sizes = [len(section.prbs) for section in model.sections]
    assert sizes == [16] * 17 + [1]
    classes = [section.high for section in model.sections]
    assert classes == [(18 * 5 + index) % 2 for index in range(18)]


# COMMAND LINE

def test_command_line(tmp_path):
    stimulus = tmp_path / "stimulus.json"
    stimulus.write_text(json.dumps(case("sections_example.json")["events"]))
    output = tmp_path / "expected.json"
    root = pathlib.Path(__file__).resolve().parent.parent
    subprocess.run([sys.executable, "-m", "model", str(stimulus), "-o", str(output)], cwd=root, check=True)
    result = json.loads(output.read_text())
    assert len(result["high"][0]) == 5
    assert len(result["low"][0]) == 1

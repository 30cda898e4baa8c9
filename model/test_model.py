# ----------------------------------------------------------------------------
# test_model.py : hand-worked checks of the reference model
# ----------------------------------------------------------------------------

import pytest

from gardiner_pa_model import (
    FLAG_EMPTY, FLAG_LAST, FLAG_STREAM_ERROR, FLAG_VERTEX_ERROR, RESP_DECERR, RESP_SLVERR,
    RULE_FIXED, RULE_RELEASE, Memory, Model, Packet, TileCommand)
from stream import Block, List, Prim, Strip, StreamBuilder

VERTEX_BASE = 0x00_0001_0000
LIST_BASE   = 0x00_2000_0000


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def vertex_data(address):
    return (0xC0DE << 112) | address


def memory_with_vertices(*blocks):
    memory = Memory()
    for block in blocks:
        for offset in range(16):
            address = (block << 8) | (offset << 4)
            memory.write(address, vertex_data(address))
    return memory


def run_list(memory, beats, rule=RULE_RELEASE, tile_id=7, vertex_base=VERTEX_BASE, length=None):
    for beat, value in enumerate(beats):
        memory.write(LIST_BASE + 16 * beat, value)
    command = TileCommand(LIST_BASE // 16, len(beats) if length is None else length, tile_id)
    model = Model(memory, rule)
    result = model.run_tile(command, vertex_base)
    return model, result


def addresses(packet):
    return [vertex & 0xFFFF_FFFF_FF for vertex in packet.vertices]


# ----------------------------------------------------------------------------
# LIST and primitive-ID steps
# ----------------------------------------------------------------------------

def test_list_with_id_steps():
    # LIST, 4-bit deltas, 2 triangles: (step 2: +1 +2 +3) (step 5: +4 -2 +7), then END
    memory = memory_with_vertices(0x100)
    model, result = run_list(memory, [0x7E45_3212_0041])

    first, second, end = result.packets
    assert addresses(first) == [0x10010, 0x10030, 0x10060]
    assert first.prim_id == 2
    assert addresses(second) == [0x100A0, 0x10080, 0x100F0]
    assert second.prim_id == 8
    assert first.flags == 0 and second.flags == 0
    assert first.vertices[2] == vertex_data(0x10060)
    assert end.flags == FLAG_LAST and end.tile_id == 7
    assert model.triangle_count == 2 and model.tile_count == 1
    assert model.first_error() is None


# ----------------------------------------------------------------------------
# STRIP winding, masks and reuse
# ----------------------------------------------------------------------------

def test_strip_winding_and_mask():
    # STRIP, 4 triangles, mask 0b1011, deltas 0 1 1 1 1 1 (V0..V5 at offsets 0..5)
    memory = memory_with_vertices(0x100)
    model, result = run_list(memory, [0x11_1110_000B_00C2])

    triangles = result.triangle_packets
    assert [addresses(packet) for packet in triangles] == [
        [0x10000, 0x10010, 0x10020],
        [0x10010, 0x10030, 0x10020],
        [0x10030, 0x10050, 0x10040],
    ]
    assert [packet.prim_id for packet in triangles] == [0, 1, 3]
    assert [triangle.reuse for triangle in result.triangles] == [
        (False, False, False),
        (True, False, True),
        (False, False, False),
    ]
    assert result.packets[-1].flags == FLAG_LAST


def test_strip_reused_vertex_carries_fill_error():
    # V2 lies in block 0x101, whose beat 9 returns SLVERR; triangles 0 to 2 hold it
    memory = memory_with_vertices(0x100, 0x101, 0x102)
    memory.set_response(0x10190, RESP_SLVERR)
    builder = StreamBuilder(VERTEX_BASE)
    builder.add(Strip(0xF, [1, 1, 16, 16, 1, 1], width=8))
    builder.end()
    model, result = run_list(memory, builder.beats())

    triangles = result.triangle_packets
    assert [addresses(packet) for packet in triangles] == [
        [0x10010, 0x10020, 0x10120],
        [0x10020, 0x10220, 0x10120],
        [0x10120, 0x10220, 0x10230],
        [0x10220, 0x10240, 0x10230],
    ]
    assert [packet.flags for packet in triangles] == [FLAG_VERTEX_ERROR] * 3 + [0]
    assert result.triangles[1].reuse == (True, False, True)
    first = model.first_error()
    assert (first.kind, first.address) == (3, 0x10190)


# ----------------------------------------------------------------------------
# BLOCK and PRIM
# ----------------------------------------------------------------------------

def test_block_and_prim():
    # BLOCK 0x0000123, PRIM 0xABCDEF, LIST (step 1: 0 +1 -1), END across the beat boundary
    beats = [0x000F_1010_001A_BCDE_F000_4000_0123_0003, 0]
    memory = memory_with_vertices(0x112)
    model, result = run_list(memory, beats)

    triangle, end = result.packets
    assert addresses(triangle) == [0x11230, 0x11240, 0x11230]
    assert triangle.prim_id == 0xABCDF0
    assert end.flags == FLAG_LAST

    builder = StreamBuilder(VERTEX_BASE)
    builder.add(Block(0x123))
    builder.add(Prim(0xABCDEF))
    builder.add(List([(1, 0, 1, -1)]))
    builder.end()
    assert builder.beats() == beats


def test_prim_and_block_wrap():
    # PRIM 0xFFFFFE, LIST steps 1 and 0: IDs 0xFFFFFF and 0x000000
    # VERTEX_BASE block 0xFFFFFFFE plus BLOCK index block 3 wraps to block 1
    memory = memory_with_vertices(0x1, 0x2)
    builder = StreamBuilder(0xFF_FFFF_FE00)
    builder.add(Prim(0xFFFFFE))
    builder.add(Block(0x35))
    builder.add(List([(1, 0, 1, 2), (0, 3, 4, 5)]))
    builder.end()
    model, result = run_list(memory, builder.beats(), vertex_base=0xFF_FFFF_FE00)

    first, second, _ = result.packets
    assert first.prim_id == 0xFFFFFF and second.prim_id == 0
    assert addresses(first) == [0x150, 0x160, 0x180]
    assert addresses(second) == [0x1B0, 0x1F0, 0x240]


# ----------------------------------------------------------------------------
# Negative delta across a block boundary
# ----------------------------------------------------------------------------

def test_negative_delta_release_rule():
    # LIST, 8-bit deltas: +18 -5 +1 starting at block 0x100 offset 0
    memory = memory_with_vertices(0x100, 0x101)
    model, result = run_list(memory, [0x1F_B120_0011], rule=RULE_RELEASE)
    assert addresses(result.packets[0]) == [0x10120, 0x101D0, 0x101E0]


def test_negative_delta_corrected_rule():
    memory = memory_with_vertices(0x100, 0x101)
    model, result = run_list(memory, [0x1F_B120_0011], rule=RULE_FIXED)
    assert addresses(result.packets[0]) == [0x10120, 0x100D0, 0x100E0]


def test_large_negative_delta_rules():
    # +35 to block 0x102 offset 3, then -21: 1.0 gives block 0x101 offset 14, corrected 0x100 offset 14
    memory = memory_with_vertices(0x100, 0x101, 0x102)
    builder = StreamBuilder(VERTEX_BASE)
    builder.add(List([(0, 35, -21, 0)]))
    builder.end()
    _, release = run_list(memory, builder.beats(), rule=RULE_RELEASE)
    _, fixed = run_list(memory, builder.beats(), rule=RULE_FIXED)
    assert addresses(release.packets[0]) == [0x10230, 0x101E0, 0x101E0]
    assert addresses(fixed.packets[0]) == [0x10230, 0x100E0, 0x100E0]


# ----------------------------------------------------------------------------
# Empty tiles
# ----------------------------------------------------------------------------

def test_zero_length_list():
    model, result = run_list(Memory(), [], length=0, tile_id=0x1234)
    assert len(result.packets) == 1
    assert result.packets[0].flags == FLAG_LAST | FLAG_EMPTY
    assert result.packets[0].tile_id == 0x1234
    assert model.first_error() is None


def test_masked_strip_only_is_empty():
    # STRIP, 1 triangle, mask 0, deltas 1 1 1, then END
    model, result = run_list(memory_with_vertices(0x100), [0x111_0000_0002])
    assert [packet.flags for packet in result.packets] == [FLAG_LAST | FLAG_EMPTY]


# ----------------------------------------------------------------------------
# Stream errors
# ----------------------------------------------------------------------------

def test_stream_error_mid_list():
    # beat 0: three LIST (step 0: +1 +1 +1), then an 8-bit LIST that runs into beat 1 (SLVERR)
    memory = memory_with_vertices(0x100)
    memory.set_response(LIST_BASE + 16, RESP_SLVERR)
    beats = [0x1010_0011_1110_0001_1110_0001_1110_0001, 0x10]
    model, result = run_list(memory, beats)

    *triangles, end = result.packets
    assert [addresses(packet) for packet in triangles] == [
        [0x10010, 0x10020, 0x10030],
        [0x10040, 0x10050, 0x10060],
        [0x10070, 0x10080, 0x10090],
    ]
    assert end.flags == FLAG_LAST | FLAG_STREAM_ERROR
    first = model.first_error()
    assert (first.kind, first.address) == (1, LIST_BASE + 16)


def test_stream_decerr_first_beat():
    memory = memory_with_vertices(0x100)
    memory.set_response(LIST_BASE, RESP_DECERR)
    model, result = run_list(memory, [0x1110_0001, 0])
    assert [packet.flags for packet in result.packets] == [FLAG_LAST | FLAG_EMPTY | FLAG_STREAM_ERROR]
    first = model.first_error()
    assert (first.kind, first.address) == (2, LIST_BASE)


def test_malformed_and_ran_out():
    # kind 7 in beat 1 after a whole beat of LIST records
    memory = memory_with_vertices(0x100)
    model, result = run_list(memory, [0x1110_0001_1110_0001_1110_0001_1110_0001, 0x0007])
    assert len(result.triangle_packets) == 4
    assert result.packets[-1].flags == FLAG_LAST | FLAG_STREAM_ERROR
    first = model.first_error()
    assert (first.kind, first.address) == (5, LIST_BASE + 16)

    # the same first beat with no second beat: the next header runs out
    model, result = run_list(memory_with_vertices(0x100), [0x1110_0001_1110_0001_1110_0001_1110_0001])
    assert result.packets[-1].flags == FLAG_LAST | FLAG_STREAM_ERROR
    first = model.first_error()
    assert (first.kind, first.address) == (6, LIST_BASE + 16)


def test_error_beat_after_end_is_ignored():
    memory = memory_with_vertices(0x100)
    memory.set_response(LIST_BASE + 16, RESP_SLVERR)
    model, result = run_list(memory, [0x0000_1110_0001, 0xFFFF])
    assert [packet.flags for packet in result.packets] == [0, FLAG_LAST]
    assert model.first_error() is None


# ----------------------------------------------------------------------------
# End packet layout
# ----------------------------------------------------------------------------

def test_end_packet_layout():
    packet = Packet(flags=FLAG_LAST | FLAG_EMPTY | FLAG_STREAM_ERROR, tile_id=0xBEEF)
    assert packet.hex() == "0b" + "0" * 98 + "beef"
    assert len(packet.hex()) == 104


def test_triangle_packet_layout():
    packet = Packet((0x11, 0x22, 0x33), 0x456789, FLAG_VERTEX_ERROR)
    expected = (0x04 << 408) | (0x456789 << 384) | (0x33 << 256) | (0x22 << 128) | 0x11
    assert packet.value == expected
    assert packet.hex()[:8] == "04456789"


def test_tile_command_word():
    command = TileCommand(0x2_0000_0001, 0x123, 0xBEEF)
    assert command.word == 0xBEEF_123_200000001
    assert TileCommand.from_word(command.word) == command


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__, "-q"]))

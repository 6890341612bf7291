# ==========================================================================
# test_layout.py  Connection word fields and raw access
# ==========================================================================

import random

import pytest

from model import FULL, IDLE, Geometry, Page, Word, decode, encode

SEVENTEEN = Geometry(lanes=16, middles=17, slots=64)
REDUCED = Geometry(lanes=4, middles=4, slots=6)


# ==========================================================================
# Field positions
# ==========================================================================

def single_field(geometry, kind, index, value):
    word = Word([0] * geometry.middles, [0] * geometry.middles, [0] * geometry.lanes)
    getattr(word, kind)[index] = value
    return encode(geometry, word)


@pytest.mark.parametrize("middle", range(16))
def test_full_size_middle_fields(middle):
    assert single_field(FULL, "in_sel", middle, 0xF) == 0xF << 4 * middle
    assert single_field(FULL, "rd_addr", middle, 0x3F) == 0x3F << 64 + 6 * middle


@pytest.mark.parametrize("lane", range(16))
def test_full_size_out_sel_fields(lane):
    assert single_field(FULL, "out_sel", lane, 0x1F) == 0x1F << 160 + 5 * lane


def test_full_size_used_bits():
    assert FULL.used_bits == 240


def test_seventeen_middles_layout():
    in_sel = sum(single_field(SEVENTEEN, "in_sel", m, 0xF) for m in range(17))
    rd_addr = sum(single_field(SEVENTEEN, "rd_addr", m, 0x3F) for m in range(17))
    out_sel = sum(single_field(SEVENTEEN, "out_sel", j, 0x1F) for j in range(16))

    assert in_sel == (1 << 68) - 1
    assert rd_addr == (1 << 170) - (1 << 68)
    assert out_sel == (1 << 250) - (1 << 170)
    assert SEVENTEEN.used_bits == 250


def test_reduced_layout_packs_from_bit_zero():
    assert REDUCED.rd_addr_base == 16
    assert REDUCED.out_sel_base == 40
    assert REDUCED.used_bits == 60


# ==========================================================================
# Encode and decode
# ==========================================================================

def test_reset_word():
    expected = sum(IDLE << 160 + 5 * lane for lane in range(16))
    page = Page(FULL)
    assert all(page.raw(slot) == expected for slot in range(64))


@pytest.mark.parametrize("geometry", [FULL, SEVENTEEN, REDUCED], ids=["full", "seventeen", "reduced"])
def test_round_trip(geometry):
    rng = random.Random(7)
    for _ in range(500):
        value = rng.getrandbits(256)
        assert encode(geometry, decode(geometry, value)) == value


def test_decode_fields():
    rng = random.Random(11)
    for _ in range(200):
        in_sel = [rng.randrange(16) for _ in range(16)]
        rd_addr = [rng.randrange(64) for _ in range(16)]
        out_sel = [rng.randrange(32) for _ in range(16)]
        reserved = rng.getrandbits(16) << 240

        value = reserved
        for m in range(16):
            value |= in_sel[m] << 4 * m | rd_addr[m] << 64 + 6 * m
        for j in range(16):
            value |= out_sel[j] << 160 + 5 * j

        word = decode(FULL, value)
        assert (word.in_sel, word.rd_addr, word.out_sel, word.reserved) == (in_sel, rd_addr, out_sel, reserved)


def test_out_of_range_word_rejected():
    with pytest.raises(ValueError):
        decode(FULL, 1 << 256)


# ==========================================================================
# Raw segment access
# ==========================================================================

def test_segments_read_and_write():
    page = Page(FULL)
    page.write_segment(5, 7, 0xABCD_0000)
    assert page.read_segment(5, 7) == 0xABCD_0000
    assert page.raw(5) >> 240 == 0xABCD

    # Segment 7 also holds out_sel 13 to 15 and the top bit of out_sel 12
    word = page.read(5)
    assert word.out_sel[13:] == [0, 0, 0]
    assert word.out_sel[12] == IDLE & 0xF
    assert word.out_sel[:12] == [IDLE] * 12

    page.write_segment(5, 0, 0x0000_0021)
    assert page.read(5).in_sel[:2] == [1, 2]
    assert page.read_segment(5, 7) == 0xABCD_0000


def test_segment_index_checked():
    page = Page(FULL)
    with pytest.raises(ValueError):
        page.read_segment(0, 8)


# ==========================================================================
# Sizes
# ==========================================================================

@pytest.mark.parametrize("sizes", [(17, 16, 64), (16, 16, 65), (4, 32, 6), (16, 18, 64), (0, 4, 6)])
def test_geometry_limits(sizes):
    lanes, middles, slots = sizes
    with pytest.raises(ValueError):
        Geometry(lanes=lanes, middles=middles, slots=slots)

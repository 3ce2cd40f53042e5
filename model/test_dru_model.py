import pytest

import dru_model as model


def flat(depth_units):
    return (depth_units * 256, 0, 0)


def per_pixel(planes_of_pixel):
    """Sample indices where every sample of pixel p uses planes_of_pixel(p)."""
    return [planes_of_pixel(p) for p in range(64) for _ in range(4)]


def residual_byte(line1, p):
    return model.to_signed(model.field(line1, 8 * p, 8), 8)


def output_index(line0, p):
    return model.field(line0, 384 + 2 * p, 2)


# ROUNDING

@pytest.mark.parametrize("z, expected", [
    (384, 2), (640, 2), (-384, -2), (-128, 0), (-129, -1), (127, 0), (129, 1), (128, 0), (3 * 256 + 128, 4),
])
def test_round_half_even(z, expected):
    assert model.rne(z) == expected


# EVALUATION AND REDUCTION

def test_flat_plane_rounds_tie_up_to_even():
    source = model.compressed_source([(1001 * 256 + 128, 0, 0)], 1, model.uniform_indices(0))
    code, lines = model.resolve_tile(source, model.CODE_COMPRESSED, model.MODE_MIN)
    assert code == model.CODE_COMPRESSED
    assert lines == [256384 << 56, 0]
    values, closing = model.lane_return_flits(source, model.CODE_COMPRESSED, model.MODE_MIN)
    assert values[0] == sum(1002 << (24 * p) for p in range(10)) + ((1002 & 0xFFFF) << 240)
    assert closing == [0, 0, 0]


def test_top_of_range_anchor_clamps_and_reanchors_past_32_bits():
    source = model.compressed_source([(0xFFFFFF00, 128, 0)], 1, model.uniform_indices(0))
    code, (line0, line1) = model.resolve_tile(source, model.CODE_COMPRESSED, model.MODE_MAX)
    assert code == model.CODE_COMPRESSED
    assert model.field(line0, 56, 34) == 0x100000300
    assert model.field(line0, 90, 24) == 128
    assert model.field(line0, 114, 24) == 0
    for p in range(64):
        assert residual_byte(line1, p) == -(4 + 8 * (p % 8))
    values, _ = model.lane_return_flits(source, model.CODE_COMPRESSED, model.MODE_MAX)
    assert model.field(values[0], 0, 24) == 0xFFFFFF


def test_bottom_of_range_anchor_reanchors_negative():
    planes = [(0, -512, 256), (0, 0, 0)]
    source = model.compressed_source(planes, 2, model.uniform_indices(0))
    code, (line0, line1) = model.resolve_tile(source, model.CODE_COMPRESSED, model.MODE_MIN)
    assert code == model.CODE_COMPRESSED
    assert model.field(line0, 0, 2) == 1
    assert model.field(line0, 56, 34) == 2**34 - 2048
    assert model.field(line0, 90, 24) == 0xFFFE00
    assert model.field(line0, 114, 24) == 0x000100
    assert [output_index(line0, p) for p in range(5)] == [0, 0, 0, 0, 1]
    assert [residual_byte(line1, p) for p in range(5)] == [8, 40, 72, 104, 0]


@pytest.mark.parametrize("mode, value, residual", [
    (model.MODE_MIN, 0, 8), (model.MODE_MAX, 6, 14), (model.MODE_SAMPLE0, 0, 8),
])
def test_pixel_zero_samples_by_mode(mode, value, residual):
    source = model.compressed_source([(0, -512, 256), (0, 0, 0)], 2, model.uniform_indices(0))
    result = model.resolve(source, model.CODE_COMPRESSED, mode)
    assert result.values[0] == value
    assert result.residuals[0] == residual


def test_equal_samples_pick_lowest_sample_number():
    planes = [flat(100), flat(100)]
    first_sample_on_plane_1 = [1 if c % 4 == 0 else 0 for c in range(256)]
    source = model.compressed_source(planes, 2, first_sample_on_plane_1)
    for mode in (model.MODE_MIN, model.MODE_MAX):
        _, closing = model.lane_return_flits(source, model.CODE_COMPRESSED, mode)
        assert model.field(closing[0], 1, 2) == 0
        assert model.field(closing[0], 3, 2) == 1


def test_index_names_plane_beyond_count():
    planes = [flat(100), flat(0), flat(0), flat(100)]
    source = model.compressed_source(planes, 1, model.uniform_indices(3))
    result = model.resolve(source, model.CODE_COMPRESSED, model.MODE_MIN)
    assert not result.fallback
    assert result.kept == [0]

    planes[3] = flat(1000)
    source = model.compressed_source(planes, 1, model.uniform_indices(3))
    values, closing = model.lane_return_flits(source, model.CODE_COMPRESSED, model.MODE_MIN)
    assert closing == [1]
    assert model.field(values[5], 256 - 24, 24) == 1000


# REFIT ORDER

def test_plane_in_set_beats_appending_the_winner():
    source = model.compressed_source([flat(100), flat(150)], 2, per_pixel(lambda p: 0 if p == 0 else 1))
    result = model.resolve(source, model.CODE_COMPRESSED, model.MODE_MIN)
    assert result.kept == [0]
    assert result.residuals[:3] == [0, 50, 50]


def test_set_order_follows_first_use():
    source = model.compressed_source([flat(100), flat(1000), flat(1000)], 3, per_pixel(lambda p: [1, 0, 2][p % 3]))
    code, (line0, _) = model.resolve_tile(source, model.CODE_COMPRESSED, model.MODE_MIN)
    assert code == model.CODE_COMPRESSED
    assert model.field(line0, 0, 2) == 1
    assert model.field(line0, 56, 34) == 1000 * 256
    assert model.field(line0, 56 + 82, 34) == 100 * 256
    assert [output_index(line0, p) for p in range(3)] == [0, 1, 0]
    _, closing = model.lane_return_flits(source, model.CODE_COMPRESSED, model.MODE_MIN)
    assert model.field(closing[0], 0, 11) == (1 << 1) | (1 << 3) | (0 << 5)


def test_steep_slopes_fall_back_with_clamped_values():
    source = model.compressed_source([(0xFFFFFFFF, model.SLOPE_MAX, model.SLOPE_MAX)], 1, model.uniform_indices(0))
    code, lines = model.resolve_tile(source, model.CODE_COMPRESSED, model.MODE_MIN)
    assert code == model.CODE_UNCOMPRESSED
    assert lines == [sum(0xFFFFFF << (32 * i) for i in range(16))] * 4


# LANE FORMATS

def test_tile_slot_drops_ignored_header_bits():
    source = model.compressed_source([flat(1)], 3, model.uniform_indices(2), ignored=2**190 - 1)
    slot = model.tile_slot(source)
    assert model.field(slot, 832, 2) == 2
    assert model.field(slot, 834, 190) == 0
    assert model.field(slot, 320, 512) == source[1]
    assert model.field(slot, 0, 32) == 256


def test_piece_slot_places_samples_and_drops_container_tops():
    samples = [[4 * p + s for s in range(4)] for p in range(64)]
    source = model.uncompressed_source(samples, high_bits=lambda c: 0xA5)
    slot = model.piece_slot(source, 1)
    assert model.field(slot, 24 * (4 * 2 + 3), 24) == 43
    assert slot >> 768 == 0
    flits = model.piece_load_flits(source, 1)
    assert len(flits) == 3
    assert model.field(flits[0], 0, 24) == 32


def test_uncompressed_source_reduces_and_falls_back():
    samples = [[9, 3, 3, 7] for _ in range(64)]
    source = model.uncompressed_source(samples, high_bits=lambda c: 0xFF)
    for mode, expected in ((model.MODE_MIN, 3), (model.MODE_MAX, 9), (model.MODE_SAMPLE0, 9)):
        code, lines = model.resolve_tile(source, model.CODE_UNCOMPRESSED, mode)
        assert code == model.CODE_UNCOMPRESSED
        assert model.field(lines[3], 32 * 15, 32) == expected
        _, closing = model.lane_return_flits(source, model.CODE_UNCOMPRESSED, mode)
        assert closing == [1]


def test_value_straddles_flits():
    values = [0] * 64
    values[10] = 0xABCDEF
    flits = model.value_flits(values)
    assert model.field(flits[0], 240, 16) == 0xCDEF
    assert model.field(flits[1], 0, 8) == 0xAB


def test_reserved_inputs_are_refused():
    source = model.compressed_source([flat(1)], 1, model.uniform_indices(0))
    with pytest.raises(ValueError):
        model.resolve_tile(source, 2, model.MODE_MIN)
    with pytest.raises(ValueError):
        model.resolve_tile(source, model.CODE_COMPRESSED, 3)


# TIMING BOUNDS

def test_lane_order_alternates_rows():
    assert model.lane_order(10) == [0, 5, 1, 6, 2, 7, 3, 8, 4, 9]
    assert model.lane_order(12)[:4] == [0, 6, 1, 7]


def test_lane_choice_takes_next_eligible_lane_and_wraps():
    every = set(range(10))
    assert model.choose_lane(every, None, 10) == 0
    assert model.choose_lane(every, 0, 10) == 5
    assert model.choose_lane({0, 6}, 5, 10) == 6
    assert model.choose_lane({0, 1}, 9, 10) == 0
    assert model.choose_lane({3}, 3, 10) == 3
    assert model.choose_lane(set(), 3, 10) is None


def test_isolated_tiles_pair_the_rows_at_each_position():
    assert model.isolated_offsets(12, 10) == [0, 0, 4, 4, 8, 8, 12, 12, 16, 16, 0, 0]


def test_stream_limit_needs_every_lane():
    assert model.stream_cycles_limit(336, 10) == 2214
    nine_lanes = model.LANE_TILE_CYCLES * -(-336 // 9) - model.LANE_TILE_CYCLES
    assert nine_lanes > model.stream_cycles_limit(336, 10)
    assert model.stream_cycles_limit(100, 16) == 574
    assert model.stream_cycles_limit(100, 16, 20) == 408 + 128 + 64
    assert model.stream_cycles_limit(100, 12, 20) == 426 + 128 + 64

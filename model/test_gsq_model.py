# =============================================================================
# test_gsq_model.py
# Checks of the reference model and the committed cases
# =============================================================================

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gsq_cases as gc
import gsq_model as gm

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"


def zero_mvp(**elements):
    mvp = [0] * 16
    for name, value in elements.items():
        mvp[int(name[1:])] = value
    return mvp


def clip_x(mvp, x, y=0, z=0):
    return gm.transform(mvp, (x, y, z))[0]


def identity_normal_matrix():
    return [16384, 0, 0, 0, 16384, 0, 0, 0, 16384]


# -----------------------------------------------------------------------------
# Transform arithmetic, worked by hand
# -----------------------------------------------------------------------------

def test_transform_rounds_ties_toward_plus_infinity():
    # m00 = 1/4096, so clip x = x / 4096 before rounding
    mvp = zero_mvp(e0=1)
    assert clip_x(mvp, 2048) == 1
    assert clip_x(mvp, 2047) == 0
    assert clip_x(mvp, 6144) == 2
    assert clip_x(mvp, -2048) == 0
    assert clip_x(mvp, -2049) == -1
    assert clip_x(mvp, -6144) == -1


def test_transform_saturates_at_both_ends():
    assert clip_x(zero_mvp(e0=0x7FFFF), 0x7FFFFF) == 8388607
    assert clip_x(zero_mvp(e0=-0x80000), 0x7FFFFF) == -8388608
    assert clip_x(zero_mvp(e0=-0x80000), -0x800000) == 8388607

    # The largest translation alone is exact, and one half step more saturates
    assert clip_x(zero_mvp(e3=8388607), 0) == 8388607
    assert clip_x(zero_mvp(e3=-8388608), 0) == -8388608
    assert clip_x(zero_mvp(e3=8388607, e0=1), 2048) == 8388607
    assert clip_x(zero_mvp(e3=-8388608, e0=1), -2049) == -8388608


def test_transform_row_order_and_translation():
    mvp = [4096, 0, 0, 256,
           0, 8192, 0, -256,
           0, 0, -4096, 512,
           1, 2, 3, 4]
    # x = 1.0, y = 2.0, z = 3.0 in Q15.8
    clip = gm.transform(mvp, (256, 512, 768))
    assert clip[0] == 256 + 256
    assert clip[1] == 1024 - 256
    assert clip[2] == -768 + 512
    # (256 + 1024 + 2304 + 4 * 4096 + 2048) >> 12 = 22016 >> 12 = 5
    assert clip[3] == 5


def test_translation_range_case_by_hand():
    # cos 10 deg = 0.98481 -> 4034 / 4096, sin 10 deg = 0.17365 -> 711 / 4096
    # t = 20,000 -> 5,120,000 in Q15.8, x = 10,000 -> 2,560,000
    mvp = gc.translation_range_mvp()
    assert mvp[0:4] == [4034, -711, 0, 5120000]
    assert mvp[4:8] == [711, 4034, 0, 0]
    assert mvp[12:16] == [0, 0, 0, 256]

    # 4034 * 2,560,000 = 10,327,040,000 and 5,120,000 * 4096 = 20,971,520,000
    # sum 31,298,560,000 = 7,641,250 * 4096 exactly
    assert gm.transform_sum(mvp, 0, (2560000, 0, 0)) == 31298560000
    clip = gm.transform(mvp, (2560000, 0, 0))
    assert clip == [7641250, 444375, 0, 256]
    assert clip[0] / 256 == 29848.6328125

    # y = 1.5 adds -711 * 384 = -273,024, and (31,298,286,976 + 2048) >> 12 = 7,641,183
    assert gm.transform(mvp, (2560000, 384, 0))[0] == 7641183


def test_translation_range_case_in_workload():
    part = gc.workload_case()[0]
    gc.build_parts([part])
    clip, _ = gm.unpack_vertex(part.vertices[-16])
    assert clip[0] == 7641250
    assert abs(clip[0] / 256 - 29848) < 1


# -----------------------------------------------------------------------------
# Lighting arithmetic, worked by hand
# -----------------------------------------------------------------------------

def lit(normal_matrix=None, direction=(16384, 0, 0), light_color=(255, 255, 255),
        ambient=(0, 0, 0), normal=(16384, 0, 0), color=(255, 255, 255, 7)):
    return gm.lighting(normal_matrix or identity_normal_matrix(), list(direction),
                       list(light_color), list(ambient), list(normal), list(color))


def test_normal_rounds_ties_and_saturates():
    # NM00 = 1/16384, so n0 = nx / 16384 before rounding
    small = [1, 0, 0, 0, 0, 0, 0, 0, 0]
    assert lit(small, normal=(8192, 0, 0)).normal[0] == 1
    assert lit(small, normal=(8191, 0, 0)).normal[0] == 0
    assert lit(small, normal=(-8192, 0, 0)).normal[0] == 0
    assert lit(small, normal=(-8193, 0, 0)).normal[0] == -1

    # 32767 * 32767 = 1,073,676,289 -> 65532 before saturation
    large = [32767, 0, 0, 0, 0, 0, 0, 0, 0]
    assert lit(large, normal=(32767, 0, 0)).normal[0] == 32767
    negative = [-32768, 0, 0, 0, 0, 0, 0, 0, 0]
    assert lit(negative, normal=(32767, 0, 0)).normal[0] == -32768


def test_diffuse_clamps_at_both_ends():
    assert lit(direction=(-16384, 0, 0)).diffuse == 0
    assert lit(direction=(16384, 0, 0)).diffuse == 16384

    # 3 * 32767 * 32767 >> 14 = 196,596, clamped to 32767
    full = [32767, 0, 0, 0, 32767, 0, 0, 0, 32767]
    terms = lit(full, direction=(32767, 32767, 32767), normal=(16384, 16384, 16384))
    assert terms.normal == [32767, 32767, 32767]
    assert terms.diffuse == 32767

    # n0 = 8192 and L0 = 1 give dot = 8192, a tie that rounds up to 1
    assert lit(direction=(1, 0, 0), normal=(8192, 0, 0)).diffuse == 1
    assert lit(direction=(-1, 0, 0), normal=(8192, 0, 0)).diffuse == 0
    assert lit(direction=(-1, 0, 0), normal=(8193, 0, 0)).diffuse == 0


def test_light_term_and_intensity_clamp():
    # d = 16384 and light 255: (4,177,920 + 8192) >> 14 = 255
    terms = lit(light_color=(255, 255, 255), ambient=(0, 1, 2))
    assert terms.term == [255, 255, 255]
    assert terms.intensity == [255, 256, 256]
    assert terms.color == [254, 255, 255, 7]

    # Largest term 510 with ambient 255 still stops at 256
    full = [32767, 0, 0, 0, 32767, 0, 0, 0, 32767]
    terms = lit(full, direction=(32767, 32767, 32767), normal=(16384, 16384, 16384),
                ambient=(255, 255, 255))
    assert terms.term == [510, 510, 510]
    assert terms.intensity == [256, 256, 256]

    # d = 8192 with light 1 is a tie (0.5) and rounds up, d = 8191 rounds down
    half = lit(direction=(16384, 0, 0), normal=(8192, 0, 0), light_color=(1, 1, 1))
    assert half.diffuse == 8192
    assert half.term == [1, 1, 1]
    below = lit(direction=(16384, 0, 0), normal=(8191, 0, 0), light_color=(1, 1, 1))
    assert below.diffuse == 8191
    assert below.term == [0, 0, 0]


def test_output_color_rounding():
    # ambient alone sets i, with d = 0 from a normal facing away
    away = dict(direction=(-16384, 0, 0))
    assert lit(ambient=(128, 128, 127), color=(1, 3, 1, 9), **away).color == [1, 2, 0, 9]
    assert lit(ambient=(0, 0, 0), color=(255, 255, 255, 255), **away).color == [0, 0, 0, 255]
    assert lit(ambient=(64, 192, 255), color=(255, 255, 255, 0), **away).color == [64, 191, 254, 0]


# -----------------------------------------------------------------------------
# Field packing
# -----------------------------------------------------------------------------

def test_output_vertex_layout():
    value = gm.pack_vertex([-1, 2, -8388608, 8388607], [1, 2, 3, 4])
    assert f"{value:032x}" == "04030201" "7fffff" "800000" "000002" "ffffff"
    assert gm.unpack_vertex(value) == ([-1, 2, -8388608, 8388607], [1, 2, 3, 4])


def test_position_entry_layout():
    low, high = gm.position_words(1, 2, 0x123456, 0x789A, -0x4322, -0x0FEE, 0xAB)
    assert low == 0x3456_000002_000001
    assert high == 0xAB_F012_BCDE_789A_12
    assert gm.position_fields(low, high) == ([1, 2, 0x123456], [0x789A, -0x4322, -0x0FEE])


def test_load_payload_fields():
    model = gm.GsqModel()
    model.run([
        gm.command(gm.OPCODE_LOAD_MVP, 1, 0xF80000 | 0x800001 << 24),
        gm.command(gm.OPCODE_LOAD_MVP, 7, 0x1FFFFF | 0x000100 << 24),
        gm.command(gm.OPCODE_LOAD_NM, 2, 0xAA8000 | 0x557FFF << 24),
        gm.command(gm.OPCODE_LOAD_NM, 4, 0x33C001 | 0xFFFFFF << 24),
        gm.command(gm.OPCODE_LOAD_LIGHT, 0, 0xEE4000 | 0x11C000 << 24),
        gm.command(gm.OPCODE_LOAD_LIGHT, 1, 0x227FFF | 0xABCDEF << 24),
        gm.command(gm.OPCODE_LOAD_LIGHT, 2, 0x030201 | 0x0A0B0C << 24),
    ])
    state = model.state
    # Bits 23:20 of a 20-bit element are ignored, a translation uses all 24
    assert state.mvp[2] == -0x80000
    assert state.mvp[3] == -0x7FFFFF
    assert state.mvp[14] == -1
    assert state.mvp[15] == 256
    assert state.normal_matrix == [0, 0, 0, 0, -0x8000, 0x7FFF, 0, 0, -0x3FFF]
    assert state.light_direction == [0x4000, -0x4000, 0x7FFF]
    assert state.light_color == [1, 2, 3]
    assert state.ambient == [0x0C, 0x0B, 0x0A]
    assert model.events.status() == 0


def test_stack_packing_by_hand():
    model = gm.GsqModel()
    model.state.mvp[0] = -1
    model.state.mvp[3] = 0x123456
    model.state.mvp[4] = 0x54321
    model.state.mvp[15] = -2
    model.state.normal_matrix[0] = 0x1234
    model.state.normal_matrix[8] = -0x4111
    model.run([gm.command(gm.OPCODE_PUSH)])

    # Offsets: e0 0, e3 60, e4 84, e15 312, nm0 336, nm8 464; word j holds F[60j+59:60j]
    words = model.stack_memory[0:8]
    assert words[0] == 0xFFFFF
    assert words[1] == 0x54321 << 24 | 0x123456
    assert words[5] == 0x1234 << 36 | 0xFFFFFE << 12
    assert words[7] == 0xBEEF << 44
    assert words[2] == words[3] == words[4] == words[6] == 0
    assert all(word < 1 << 60 for word in words)
    assert model.depth == 1


def test_stack_levels_and_light_not_stacked():
    model = gm.GsqModel()
    first = gm.State(mvp=list(range(16)), normal_matrix=list(range(-4, 5)))
    second = gm.State(mvp=[-value for value in range(16)], normal_matrix=list(range(9)))
    model.state = first.copy()
    model.run([gm.command(gm.OPCODE_PUSH)])
    model.state.mvp = list(second.mvp)
    model.state.normal_matrix = list(second.normal_matrix)
    model.run([gm.command(gm.OPCODE_PUSH)])
    assert model.stack_memory[8:16] == gm.stack_level_words(second)
    model.run([gm.command(gm.OPCODE_LOAD_LIGHT, 2, 0x112233 | 0x445566 << 24),
               gm.command(gm.OPCODE_LOAD_MVP, 0, 0x00ABC)])
    model.run([gm.command(gm.OPCODE_POP)])
    assert model.state.mvp == second.mvp
    model.run([gm.command(gm.OPCODE_POP)])
    assert model.state.mvp == first.mvp
    assert model.state.normal_matrix == first.normal_matrix
    assert model.state.light_color == [0x33, 0x22, 0x11]
    assert model.depth == 0


# -----------------------------------------------------------------------------
# Block loads, draws and errors
# -----------------------------------------------------------------------------

def loaded_model(entries=256):
    model = gm.GsqModel()
    positions = [(entry * 256, -entry * 256, entry, 16384, 0, 0, entry) for entry in range(entries)]
    colors = [(entry, 255 - entry, 7, 200) for entry in range(entries)]
    model.run(gc.vload_positions(0, positions) + gc.vload_colors(0, colors))
    model.run(gc.load_mvp([4096, 0, 0, 0, 0, 4096, 0, 0, 0, 0, 4096, 0, 0, 0, 0, 256]))
    model.run(gc.load_nm(identity_normal_matrix()))
    model.run(gc.load_light_direction([16384, 0, 0]) + gc.load_light_colors((0, 0, 0), (0, 0, 0)))
    return model


def test_odd_color_block_ignores_last_high_half():
    model = loaded_model()
    before = model.colors[13]
    steps = len(model.steps)
    model.run(gc.vload_colors(10, [(1, 2, 3, 4), (5, 6, 7, 8), (9, 10, 11, 12)],
                              odd_half=0xFFFFFFFF))
    assert model.colors[10:14] == [0x04030201, 0x08070605, 0x0C0B0A09, before]
    assert [step.kind for step in model.steps[steps:]] == ["vload", "color", "color"]
    assert [step.count for step in model.steps[steps + 1:]] == [2, 1]

    # The next word decodes as a command again
    model.run([gc.end_list()])
    assert model.events.list_done == 1


def test_indices_wrap_modulo_256():
    model = loaded_model()
    model.run(gc.vload_positions(255, [(1, 2, 3, 0, 0, 0, 0), (4, 5, 6, 0, 0, 0, 0)]))
    model.run(gc.vload_colors(255, [(9, 9, 9, 9), (8, 8, 8, 8)]))
    vertices = model.run([gc.draw(255, 2)])
    assert [gm.unpack_vertex(vertex)[0][0:3] for vertex in vertices] == [[1, 2, 3], [4, 5, 6]]
    assert [gm.unpack_vertex(vertex)[1][3] for vertex in vertices] == [9, 8]

    vertices = model.run([gc.draw(5, 256)])
    assert len(vertices) == 256
    assert gm.unpack_vertex(vertices[0])[0][2] == 5
    assert gm.unpack_vertex(vertices[250])[0][2] == 3
    assert gm.unpack_vertex(vertices[255])[0][2] == 4


def test_block_raw_words_are_not_decoded():
    model = loaded_model()
    look_alike = [gm.command(opcode, 0xFF, 0) for opcode in (0xF0, 0x21, 0xFF, 0x40)]
    model.run([gm.command(gm.OPCODE_VLOAD_POS, 0, gm.range_payload(7, 2))] + look_alike)
    model.run([gm.command(gm.OPCODE_VLOAD_COL, 0, gm.range_payload(7, 3))] + look_alike[:2])
    assert model.events == gm.Events()
    assert model.depth == 0
    assert model.position_low[7] == look_alike[0]
    assert model.position_high[8] == look_alike[3]


@pytest.mark.parametrize("word, counter, bit", [
    (gm.command(0x13), "opcode_errors", gm.STATUS_ERR_OPCODE),
    (gm.command(0xFF, 0, 0xFFFF), "opcode_errors", gm.STATUS_ERR_OPCODE),
    (gm.command(gm.OPCODE_LOAD_MVP, 8, 0x123), "index_errors", gm.STATUS_ERR_INDEX),
    (gm.command(gm.OPCODE_LOAD_NM, 5, 0x123), "index_errors", gm.STATUS_ERR_INDEX),
    (gm.command(gm.OPCODE_LOAD_LIGHT, 3, 0x123), "index_errors", gm.STATUS_ERR_INDEX),
    (gm.command(gm.OPCODE_POP), "underflow_errors", gm.STATUS_ERR_UNDERFLOW),
])
def test_error_flags_leave_state_unchanged(word, counter, bit):
    model = loaded_model()
    state = model.state.copy()
    vertices = model.run([gc.draw(0, 4)])
    assert model.run([word, gc.draw(0, 4)]) == vertices
    assert model.state == state
    assert getattr(model.events, counter) == 1
    assert model.events.status() == bit
    assert model.depth == 0


def test_overflow_at_ninth_push():
    model = loaded_model()
    model.run([gm.command(gm.OPCODE_PUSH)] * 8)
    memory = list(model.stack_memory)
    model.run(gc.load_mvp([7] * 16) + [gm.command(gm.OPCODE_PUSH)])
    assert model.events.overflow_errors == 1
    assert model.events.status() == gm.STATUS_ERR_OVERFLOW
    assert model.stack_memory == memory
    assert model.depth == 8
    assert model.state.mvp == [7] * 16


def test_reset_keeps_arrays_and_stack_memory():
    model = loaded_model()
    model.run([gm.command(gm.OPCODE_PUSH)])
    memory = list(model.stack_memory)
    model.reset()
    assert model.state == gm.State()
    assert model.depth == 0
    assert model.stack_memory == memory
    assert model.colors[5] is not None
    model.run([gm.command(gm.OPCODE_POP)])
    assert model.events.underflow_errors == 1


def test_run_stream_gives_vertices_and_events():
    words = gc.vload_positions(0, [(256, 0, 0, 0, 0, 0, 0)]) + gc.vload_colors(0, [(1, 2, 3, 4)])
    words += [gm.command(gm.OPCODE_LOAD_MVP, 0, 4096), gc.push(), gc.draw(0, 1), gc.end_list()]
    vertices, events, depth = gm.run_stream([gm.DmaWord(word) for word in words])
    assert vertices == [gm.pack_vertex([256, 0, 0, 0], [0, 0, 0, 4])]
    assert events == gm.Events(list_done=1)
    assert depth == 1


def test_draw_of_unloaded_entry_is_refused():
    model = gm.GsqModel()
    with pytest.raises(ValueError):
        model.run([gc.draw(0, 1)])


# -----------------------------------------------------------------------------
# Timing reference
# -----------------------------------------------------------------------------

def one_fill(words):
    return [gm.DmaWord(word, index == len(words) - 1) for index, word in enumerate(words)]


def test_single_draw_latency_by_slot_phase():
    words = one_fill([gc.nop(), gc.nop(), gc.draw(0, 1), gc.end_list()])
    model = loaded_model()
    latencies = []
    for phase in range(4):
        timing = gm.stream_timing(words, phase, model)
        # Four words accepted at edges 0 to 3, handed over at 4, first decode at 7
        assert timing.handover == [4]
        assert timing.decode == [7, 8, 9, timing.issue[0] + 21]
        assert 10 <= timing.issue[0] <= 13
        assert timing.output_edges()[0] - (timing.decode[2] - 2) == timing.draws[0].latency
        latencies.append(timing.draws[0].latency)
    assert sorted(latencies) == [22, 23, 24, 25]


def test_back_to_back_draw_takes_next_slot():
    words = one_fill([gc.draw(0, 3), gc.draw(3, 3), gc.end_list()])
    timing = gm.stream_timing(words, 0, loaded_model())
    first, second = timing.draws
    assert second.decode == timing.issue[2] + 1
    assert second.first_issue == timing.issue[2] + 4
    assert second.latency == 24
    assert timing.issue == [timing.issue[0] + 4 * vertex for vertex in range(6)]


def test_loads_wait_sixteen_edges_and_stack_cycles():
    words = one_fill([gc.draw(0, 1), gc.push(), gc.draw(0, 1), gc.pop(), gc.draw(0, 1),
                      gc.pop(), gc.nop(), gc.end_list()])
    timing = gm.stream_timing(words, 0, loaded_model())
    push_decode = timing.decode[1]
    assert push_decode == timing.issue[0] + 16
    assert timing.complete[1] == push_decode + 7
    assert timing.decode[2] == push_decode + 8
    assert timing.decode[3] == timing.issue[1] + 16
    assert timing.complete[3] == timing.decode[3] + 9

    # A POP that underflows completes at the edge its wait allows
    assert timing.decode[5] == timing.issue[2] + 16
    assert timing.complete[5] == timing.decode[5]
    assert timing.decode[6] == timing.decode[5] + 1


def test_end_list_count_and_color_words():
    words = one_fill(gc.vload_colors(0, [(1, 1, 1, 1)] * 3) + [gc.draw(0, 2), gc.end_list()])
    timing = gm.stream_timing(words, 2, loaded_model())
    assert timing.complete[1] == timing.decode[1] + 1
    assert timing.complete[2] == timing.decode[2]
    assert timing.decode[4] == timing.issue[-1] + 21
    assert timing.lists[0].cycles == timing.decode[4] - (timing.decode[0] - 2)


def test_buffer_returns_after_its_held_last_word_completes():
    load = gc.load_light_colors((1, 1, 1), (2, 2, 2))[0]
    words = [gm.DmaWord(gc.nop(), False)] * 254
    words += [gm.DmaWord(gc.draw(0, 256), False), gm.DmaWord(load, False)]
    words += [gm.DmaWord(gc.nop(), False)] * 256 + [gm.DmaWord(gc.end_list(), True)]
    timing = gm.stream_timing(words, 0, loaded_model())
    assert timing.handover[:2] == [256, 512]

    # Word 255 is held until 16 edges after the last issue, and only then is
    # u_cmdbuf0 refilled
    assert timing.complete[255] == timing.issue[-1] + 16
    assert timing.accept[512] == timing.complete[255] + 1
    assert timing.decode[256] == timing.complete[255] + 1


def test_overrun_decision_only_when_clear_cut():
    assert gm.overrun_decision([1000], 0) is False
    assert gm.overrun_decision([1000], 500) is True
    assert gm.overrun_decision([1000], 2000) is False
    assert gm.overrun_decision([1000], 990) is None
    assert gm.overrun_decision([100, 1000], 500) is True


# -----------------------------------------------------------------------------
# Random fuzz against exact rational arithmetic
# -----------------------------------------------------------------------------

def nearest_tie_up(value):
    return math.floor(value + Fraction(1, 2))


def clamp(value, low, high):
    return min(max(value, low), high)


def test_fuzz_transform_against_fractions():
    generator = random.Random(20240)
    for trial in range(20000):
        mvp = [generator.randint(-(1 << (gm.mvp_element_width(e) - 1)),
                                 (1 << (gm.mvp_element_width(e) - 1)) - 1) for e in range(16)]
        position = [generator.randint(-(1 << 23), (1 << 23) - 1) for _ in range(3)]
        if trial % 4 == 0:
            mvp = [generator.randint(-64, 64) for _ in range(16)]
        expected = []
        for row in range(4):
            value = sum(Fraction(mvp[4 * row + column], 4096) * position[column]
                        for column in range(3)) + mvp[4 * row + 3]
            assert abs(value * 4096) < 1 << 45
            expected.append(clamp(nearest_tie_up(value), -(1 << 23), (1 << 23) - 1))
        assert gm.transform(mvp, position) == expected


def test_fuzz_lighting_against_fractions():
    generator = random.Random(20241)
    for trial in range(20000):
        normal_matrix = [generator.randint(-32768, 32767) for _ in range(9)]
        direction = [generator.randint(-32768, 32767) for _ in range(3)]
        normal = [generator.randint(-32768, 32767) for _ in range(3)]
        if trial % 2 == 0:
            normal_matrix = [generator.randint(-20000, 20000) >> generator.randint(0, 14)
                             for _ in range(9)]
            direction = [generator.randint(-16384, 16384) >> generator.randint(0, 14)
                         for _ in range(3)]
        light_color = [generator.randint(0, 255) for _ in range(3)]
        ambient = [generator.randint(0, 255) for _ in range(3)]
        color = [generator.randint(0, 255) for _ in range(4)]

        transformed = [clamp(nearest_tie_up(Fraction(sum(normal_matrix[3 * row + column]
                                                         * normal[column]
                                                         for column in range(3)), 16384)),
                             -32768, 32767) for row in range(3)]
        diffuse = clamp(nearest_tie_up(Fraction(sum(transformed[row] * direction[row]
                                                     for row in range(3)), 16384)), 0, 32767)
        expected = []
        for channel in range(3):
            term = nearest_tie_up(Fraction(diffuse * light_color[channel], 16384))
            intensity = min(256, ambient[channel] + term)
            expected.append(nearest_tie_up(Fraction(color[channel] * intensity, 256)))
            assert expected[-1] <= 255
        expected.append(color[3])

        terms = gm.lighting(normal_matrix, direction, light_color, ambient, normal, color)
        assert terms.normal == transformed
        assert terms.diffuse == diffuse
        assert terms.color == expected


def test_fuzz_field_round_trips():
    generator = random.Random(20242)
    for _ in range(2000):
        state = gm.State(
            mvp=[generator.randint(-(1 << (gm.mvp_element_width(e) - 1)),
                                   (1 << (gm.mvp_element_width(e) - 1)) - 1) for e in range(16)],
            normal_matrix=[generator.randint(-32768, 32767) for _ in range(9)])
        assert gm.unpack_stack_words(gm.stack_level_words(state)) == (state.mvp,
                                                                       state.normal_matrix)
        fields = ([generator.randint(-(1 << 23), (1 << 23) - 1) for _ in range(3)],
                  [generator.randint(-32768, 32767) for _ in range(3)])
        low, high = gm.position_words(*fields[0], *fields[1], generator.randint(0, 255))
        assert gm.position_fields(low, high) == (fields[0], fields[1])


# -----------------------------------------------------------------------------
# Committed cases
# -----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def generated():
    parts = gc.all_parts()
    return parts, gc.generated_files(parts)


def read_values(name):
    lines = (CASES / name).read_text().splitlines()
    assert lines[0] == f"// {name}: generated by model/gsq_cases.py, do not edit"
    return [line for line in lines if not line.startswith("//")]


def test_committed_cases_equal_generator_output(generated):
    _, files = generated
    committed = {path.name for path in CASES.glob("*.hex")}
    assert committed == set(files)
    for name, text in files.items():
        assert (CASES / name).read_text() == text, f"{name} is stale, rerun model/gsq_cases.py"


def test_committed_cases_replay_through_model(generated):
    parts, _ = generated
    model = gm.GsqModel()
    for part in parts:
        dma = read_values(part.name + ".dma.hex")
        out = read_values(part.name + ".out.hex")
        sts = read_values(part.name + ".sts.hex")
        assert all(len(line) == 17 and line[0] in "01" for line in dma)
        assert all(len(line) == 32 for line in out)
        assert len(sts) == 4 and all(len(line) == 8 for line in sts)

        words = [gm.DmaWord(int(line[1:], 16), line[0] == "1") for line in dma]
        assert words[-1].last

        model.clear_events()
        vertices = model.run(words)
        steps = model.steps[len(model.steps) - len(words):]
        assert all(word.last for step, word in zip(steps, words) if step.kind == "end")
        assert [int(line, 16) for line in out] == vertices
        status, budget, lists, count = (int(line, 16) for line in sts)
        assert status & ~gm.STATUS_OVERRUN == model.events.status()
        assert lists == model.events.list_done
        assert count == len(vertices)
        assert bool(status & gm.STATUS_OVERRUN) == (budget != 0)
        model.reset()


def test_case_sizes_fit_the_simulation_time(generated):
    parts, _ = generated
    cycles = {part.name: max(timing.end_edge for timing in part.timings) for part in parts}
    assert 20000 <= cycles["workload"] <= 30000
    assert sum(cycles.values()) <= 65000


def test_workload_has_long_unstalled_draws(generated):
    parts, _ = generated
    workload = next(part for part in parts if part.name == "workload")
    long_draws = [draw for draw in workload.timings[0].draws if draw.count >= 64]
    assert len(long_draws) >= 40
    assert workload.status == gm.STATUS_LIST_DONE


def test_b2b_latencies_and_spacing(generated):
    parts, _ = generated
    b2b = next(part for part in parts if part.name == "b2b")
    for timing in b2b.timings:
        assert {draw.latency for draw in timing.draws} <= {22, 23, 24, 25}
        decodes = [draw.decode for draw in timing.draws if draw.decode > timing.lists[2].end_decode]
        assert [decodes[pair + 1] - decodes[pair] for pair in range(0, len(decodes), 2)] \
            == [5, 6, 7] * 4
    assert b2b.events == gm.Events(list_done=4)


def test_state_case_sets_every_error_flag(generated):
    parts, _ = generated
    state = next(part for part in parts if part.name == "state")
    assert state.status == 0x3D
    assert state.events.overflow_errors == 1
    assert state.events.underflow_errors == 1


def test_budget_is_clear_cut_and_only_the_full_list_exceeds_it(generated):
    parts, _ = generated
    budget = next(part for part in parts if part.name == "budget")
    assert budget.status == gm.STATUS_LIST_DONE | gm.STATUS_OVERRUN
    for timing in budget.timings:
        first, second = timing.lists
        final_draw = timing.draws[-1]
        assert final_draw.count == 256
        assert first.cycles < budget.budget - 300
        assert final_draw.decode + 1 - second.start < budget.budget - 300
        assert second.cycles > budget.budget + 300


def test_bufend_layout_from_committed_words():
    words = [gm.DmaWord(int(line[1:], 16), line[0] == "1")
             for line in read_values("bufend.dma.hex")]
    fills = gm.buffer_fills(words)
    full = [number for number, (low, high) in enumerate(fills)
            if number % 2 == 0 and high - low == 255
            and gm.bits(words[low + 254].data, 56, 8) == gm.OPCODE_DRAW]
    assert full
    number = full[0]
    low = fills[number][0]
    assert gm.bits(words[low + 254].data, 0, 16) == 0xFF00
    assert gm.bits(words[low + 255].data, 56, 8) in gm.LOAD_INDEX_LAST
    assert fills[number + 1] == (low + 256, low + 511)
    assert not any(word.last for word in words[low:low + 511])
    assert gm.bits(words[low + 510].data, 56, 8) == gm.OPCODE_DRAW
    assert gm.bits(words[low + 511].data, 56, 8) in gm.LOAD_INDEX_LAST


def test_split_case_instruction_line():
    lines = (CASES / "reset_a.dma.hex").read_text().splitlines()
    assert lines[1].startswith("// between parts:")
    words = [gm.DmaWord(int(line[1:], 16), line[0] == "1") for line in lines[2:]]
    model = gm.GsqModel()
    model.run(words)
    assert model.block_opcode == gm.OPCODE_VLOAD_POS


# -----------------------------------------------------------------------------
# AHB-Lite register slave
# -----------------------------------------------------------------------------

UNMAPPED_OFFSETS = [0x01C, 0x020, 0x100, 0x7FC, 0x800, 0xFF8, 0xFFC]
MASK32_ALL       = 0xFFFFFFFF


def test_id_by_revision():
    assert gm.RegisterSlave("1.0").transfer(gm.OFFSET_ID).read_data == 0x47535101
    assert gm.RegisterSlave("1.1").transfer(gm.OFFSET_ID).read_data == 0x47535102
    with pytest.raises(ValueError):
        gm.RegisterSlave("1.2")


def test_register_map_answers_okay_without_wait_state():
    for revision in gm.BLOCK_ID:
        slave = gm.RegisterSlave(revision)
        for offset in range(0, gm.OFFSET_MAP_END, 4):
            for size in (gm.HSIZE_BYTE, gm.HSIZE_HALFWORD, gm.HSIZE_WORD):
                for kind in (gm.HTRANS_NONSEQ, gm.HTRANS_SEQ):
                    for write in (False, True):
                        response = slave.transfer(offset, write, 0, size, kind)
                        assert response.cycles == (gm.CYCLE_OKAY,)
                        assert not response.error


@pytest.mark.parametrize("offset", UNMAPPED_OFFSETS)
def test_unmapped_transfer_gets_two_cycle_error(offset):
    slave = gm.RegisterSlave("1.1")
    for size in (gm.HSIZE_BYTE, gm.HSIZE_HALFWORD, gm.HSIZE_WORD):
        for kind in (gm.HTRANS_NONSEQ, gm.HTRANS_SEQ):
            read = slave.transfer(offset + (size == gm.HSIZE_BYTE) * 3, False, 0, size, kind)
            write = slave.transfer(offset, True, MASK32_ALL, size, kind)
            assert read.cycles == ((0, 1), (1, 1))
            assert read.read_data == 0
            assert read.error and write.error
            assert write.cycles == read.cycles


@pytest.mark.parametrize("offset", UNMAPPED_OFFSETS)
def test_unmapped_transfer_in_release_1_0_is_okay(offset):
    slave = gm.RegisterSlave("1.0")
    response = slave.transfer(offset, False)
    assert response.cycles == (gm.CYCLE_OKAY,)
    assert response.read_data == 0



def register_values(slave):
    return [slave.transfer(offset).read_data for offset in range(0, gm.OFFSET_MAP_END, 4)]


def test_unmapped_write_changes_no_register():
    slave = gm.RegisterSlave("1.1")
    slave.transfer(gm.OFFSET_BUDGET, True, 0x12345678)
    slave.transfer(gm.OFFSET_IRQ_ENABLE, True, 0x15)
    slave.transfer(gm.OFFSET_CTRL, True, 1)
    slave.status_transfer(events=0x3F, busy=1, ready=1, list_cycles=77, latency_max=25)
    before = register_values(slave)
    for offset in UNMAPPED_OFFSETS:
        slave.transfer(offset, True, MASK32_ALL)
        slave.transfer(offset, True, 0)
    assert register_values(slave) == before


def test_idle_and_busy_get_okay_anywhere():
    for revision in gm.BLOCK_ID:
        slave = gm.RegisterSlave(revision)
        slave.transfer(gm.OFFSET_BUDGET, True, 0x123)
        for offset in UNMAPPED_OFFSETS + [gm.OFFSET_BUDGET]:
            for kind in (gm.HTRANS_IDLE, gm.HTRANS_BUSY):
                assert slave.transfer(offset, True, 0x456, kind=kind).cycles == (gm.CYCLE_OKAY,)
            assert slave.transfer(offset, True, 0x456, selected=False).cycles == (gm.CYCLE_OKAY,)
        assert slave.transfer(gm.OFFSET_BUDGET).read_data == 0x123


def test_byte_and_halfword_writes_are_ignored():
    slave = gm.RegisterSlave("1.1")
    slave.transfer(gm.OFFSET_BUDGET, True, 0x13579BDF)
    slave.status_transfer(events=0x3F)
    slave.transfer(gm.OFFSET_BUDGET, True, 0xAA, gm.HSIZE_BYTE)
    slave.transfer(gm.OFFSET_BUDGET, True, 0xAAAA, gm.HSIZE_HALFWORD)
    slave.transfer(gm.OFFSET_STATUS, True, 0x3F, gm.HSIZE_HALFWORD)
    assert slave.transfer(gm.OFFSET_BUDGET).read_data == 0x13579BDF
    assert slave.transfer(gm.OFFSET_STATUS).read_data == 0x3F


def test_register_fields_and_status_clear():
    slave = gm.RegisterSlave("1.1")
    slave.transfer(gm.OFFSET_IRQ_ENABLE, True, MASK32_ALL)
    slave.transfer(gm.OFFSET_CTRL, True, 0xFFFFFFFE)
    slave.transfer(gm.OFFSET_ID, True, 0)
    slave.transfer(gm.OFFSET_LAT_MAX, True, 0xFFFF)
    assert slave.transfer(gm.OFFSET_IRQ_ENABLE).read_data == 0x3F
    assert slave.transfer(gm.OFFSET_CTRL).read_data == 0
    assert slave.transfer(gm.OFFSET_ID).read_data == 0x47535102
    assert slave.transfer(gm.OFFSET_LAT_MAX).read_data == 0
    slave.status_transfer(events=0x21, busy=1, ready=1, list_cycles=5, latency_max=0x12345)
    assert slave.irq == 1
    assert slave.transfer(gm.OFFSET_STATUS).read_data == 0x321
    assert slave.transfer(gm.OFFSET_LAT_MAX).read_data == 0x2345
    slave.transfer(gm.OFFSET_STATUS, True, 0x01)
    assert slave.transfer(gm.OFFSET_STATUS).read_data == 0x320
    slave.reset()
    assert register_values(slave)[1:] == [0] * 6

from pathlib import Path

import pytest

import mdet_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def make_entry(coefficients=None, noise_scale=1024, order=(0, 1, 2, 3)):
    if coefficients is None:
        coefficients = [16, 16, 16, 16] + [0] * 12
    return model.Entry(list(coefficients), noise_scale, round(2 ** 20 / noise_scale), list(order))


def make_path(metric, node, rank):
    residual = {k: 0 for k in range(1, 7)}
    return model.Path(7, node, metric, 7, residual, {8: rank, 7: node})


# labels and mapping

def test_gray_labels():
    assert [model.label(m) for m in range(8)] == [0, 1, 3, 2, 6, 7, 5, 4]
    assert all(model.index_of_label(model.label(m)) == m for m in range(8))


def test_axis_mapping_16qam():
    # b0 b1 = 10 is +3 and 01 is -1 on each axis
    assert model.amplitude(model.index_of_label(0b10), 4) == 3
    assert model.amplitude(model.index_of_label(0b01), 4) == -1
    assert [model.label_bit(2, b, 2) for b in range(2)] == [1, 1]


def test_coefficient_positions():
    c = list(range(100, 116))
    assert model.r_value(c, 1, 1) == model.r_value(c, 2, 2) == 100
    assert model.r_value(c, 1, 2) == 0
    assert model.r_value(c, 1, 3) == 104
    assert model.r_value(c, 1, 4) == 105
    assert model.r_value(c, 2, 3) == -105
    assert model.r_value(c, 2, 4) == 104
    assert model.r_value(c, 5, 8) == 115
    assert model.r_value(c, 6, 7) == -115
    assert model.r_value(c, 4, 3) == 0


def test_product_table_matches_r():
    c = [2047, 1, 300, 77, -2048, 5, -999, 1234, 0, -1, 640, -640, 17, 2000, -3, 8]
    table = model.product_table(c)
    for k in range(1, 9):
        for n in range(k, 9):
            for m in range(8):
                assert model.product(table, k, n, m, 8) == model.r_value(c, k, n) * model.amplitude(m, 8)


# priors and neighbours

def test_prior_terms():
    scaled, hard, gval = model.prior_scaling({1: [-5, 2]}, 1000)
    assert scaled[1] == [312, 125]
    assert hard[1] == [1, 0]
    assert gval[1] == [-312, 125]
    assert model.prior_terms(scaled, hard, 4, 2)[1] == [312, 437, 125, 0]


def test_neighbour_rule_first_pass():
    hard = {n: [0, 0, 0] for n in range(1, 9)}
    assert model.neighbour_set(hard[1], 3) == [0, 7, 3, 1]
    assert model.neighbour_table(hard, 8, 3)[1] == [1, 0, 1, 1, 3, 3, 7, 3]


def test_neighbour_rule_with_priors():
    hard = {n: [1, 0, 1] for n in range(1, 9)}
    assert sorted(model.neighbour_set(hard[1], 3)) == [1, 5, 6, 7]
    assert model.neighbour_table(hard, 8, 3)[1] == [1, 5, 1, 1, 5, 6, 5, 6]
    hard = {n: [0, 1] for n in range(1, 9)}
    assert model.neighbour_table(hard, 4, 2)[1] == [1, 0, 1, 2]


# list keys

def tie_context():
    return model.build_context(make_entry(), [0] * 8, 2, None, 0)


def test_top_layer_ties():
    ctx = tie_context()
    assert model.best_symbols(model.top_metrics(ctx, 8)) == [3, 4, 2, 5]


def test_list_tie_keys():
    ctx = tie_context()
    sources = [[make_path(100, m, rank) for rank in range(4)] for m in range(8)]
    sources[0][0] = make_path(101, 0, 0)
    incoming, outgoing = model.reduction_stage(ctx, 7, sources)

    # into node 3: metric, then source node, then source rank
    assert [(p.metric, p.symbols[7], p.symbols[8]) for p in incoming[3]] == [
        (101, 0, 1), (101, 0, 2), (101, 0, 3), (101, 1, 0)]

    # out of node 0: metric, then target symbol, then source rank
    assert [(p.metric, p.symbols[6], p.symbols[8]) for p in outgoing[0]] == [
        (101, 3, 1), (101, 3, 2), (101, 3, 3), (101, 4, 1)]


def test_invalid_entries_for_qpsk():
    ctx = model.build_context(make_entry(), [0] * 8, 0, None, 0)
    assert model.best_symbols(model.top_metrics(ctx, 7)) == [0, 1, None, None]
    layer8, sources = model.top_layers(ctx)
    assert sum(p is not None for row in sources for p in row) == 4


# llr

def test_llr_round_half_up():
    assert model.llr_round(1, 32768) == 1
    assert model.llr_round(-1, 32768) == 0
    assert model.llr_round(-1, 32769) == -1
    assert model.llr_round(3, 32768) == 2
    assert model.llr_round(-3, 32768) == -1


def test_llr_saturation():
    assert model.llr_round(63 * 32768 - 1, 1) == 31
    assert model.llr_round(63 * 32768, 1) == 31
    assert model.llr_round(-65 * 32768, 1) == -32
    assert model.llr_round(-65 * 32768 - 1, 1) == -32
    assert model.llr_round(-100000, 4095) == -32
    assert model.llr_round(100000, 4095) == 31


def test_stream_order():
    llrs = {n: [10 * n + b for b in range(2)] for n in range(1, 9)}
    fields = model.stream_fields(llrs, [2, 0, 3, 1], 2)
    assert fields[12:18] == [10, 11, 20, 21, 0, 0]
    assert fields[0:4] == [30, 31, 40, 41]
    fields = model.stream_fields(llrs, [1, 1, 3, 0], 2)
    assert fields[6:10] == [10, 11, 20, 21]
    assert fields[12:18] == [0] * 6


# channel framing

def entry_bits(seed):
    coefficients = [(seed * 37 + 11 * i) % 2000 + 1 for i in range(16)]
    return model.pack_entry(make_entry(coefficients, 300 + seed))


def test_framing_lost_beat():
    core = model.Slice()
    first = model.channel_beats(entry_bits(1), 5, 0)
    second = model.channel_beats(entry_bits(2), 9, 0)
    for word in first[:2] + second:
        core.channel(word)
    assert core.banks[0][5] is None
    assert core.banks[0][9] == model.unpack_entry(entry_bits(2))
    assert core.framing_error


def test_framing_out_of_order():
    core = model.Slice()
    beats = model.channel_beats(entry_bits(3), 7, 1)
    for i in (0, 2, 1, 3):
        core.channel(beats[i])
    assert core.banks[1][7] is None
    assert core.framing_error


def test_framing_after_reset():
    core = model.Slice()
    beats = model.channel_beats(entry_bits(4), 12, 1)
    core.channel(beats[0])
    core.channel(beats[1])
    core.core_reset()
    assert not core.framing_error
    core.channel(beats[2])
    core.channel(beats[3])
    assert core.banks[1][12] is None
    assert core.framing_error


def test_whole_entry_written():
    core = model.Slice()
    for word in model.channel_beats(entry_bits(5), 63, 1):
        core.channel(word)
    assert core.banks[1][63] == model.unpack_entry(entry_bits(5))
    assert not core.framing_error


# committed cases

@pytest.mark.parametrize("path", sorted(CASES_DIR.glob("*.txt")), ids=lambda p: p.stem)
def test_case_replays(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("# generated by model/gen_cases.py")
    expected = model.expected_words(lines)
    assert expected
    assert model.replay(lines) == expected

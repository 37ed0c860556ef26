# ============================================================================
# test_tdic_ref.py : unit tests of the TDIC reference model
# ============================================================================

import random

import pytest

import tdic_ref as ref
from tdic_ref import Beat, Config, HoldExpiry, Disable, TdicModel

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def random_cell(rng, erased_share=0.1):
    if rng.random() < erased_share:
        return 0
    return ref.pack_cell(rng.randint(-32, 31), rng.randint(-32, 31), rng.randint(0, 15))


def random_word(rng, erased_share=0.1):
    return ref.cells_word([random_cell(rng, erased_share) for _ in range(4)])


def numbered_word(index):
    # unique per index, CSI never 0, so weight-0 combining returns it unchanged
    cells = [ref.pack_cell(((index >> (5 * k)) & 0x1F) - 16, k - 2, 1 + (index + k) % 15)
             for k in range(4)]
    return ref.cells_word(cells)


def symbol_words(rng, classes, count):
    return {c: [random_word(rng) for _ in range(count)] for c in classes}


def stream_events(start, classes, words, branch, lag=0, width=None, lag_from=2):
    # one beat per cycle, a preamble symbol first, a pause of lag symbols before symbol lag_from
    width = width or len(classes)
    events = []
    count = len(next(iter(words.values())))
    for index in range(-1, count):
        for position, delay_class in enumerate(classes):
            data = words[delay_class][index] if index >= 0 else 0
            cycle = (index + 1 + (lag if index >= lag_from else 0)) * width + position
            events.append(Beat(cycle, branch, delay_class, ref.tag_add(start, index), data))
    return events


def merge(*streams):
    return sorted((event for stream in streams for event in stream),
                  key=lambda event: (event.cycle, getattr(event, "branch", 0)))


def by_class(outputs):
    grouped = {}
    for output in outputs:
        grouped.setdefault(output.delay_class, []).append((output.symbol, output.data))
    return grouped


def expected_pairs(config, start, words0, words1, count):
    expected = {}
    for delay_class in words0 if words0 is not None else words1:
        delay = ref.class_delay(delay_class, config.interleave)
        pairs = []
        for index in range(count):
            old = index - delay
            word0 = words0[delay_class][old] if words0 is not None and old >= 0 else 0
            word1 = words1[delay_class][old] if words1 is not None and old >= 0 else 0
            if config.diversity:
                data = ref.combine_word(word0, word1, config.mode2)
            else:
                data = ref.mask_word(word0 if config.branch_select == 0 else word1, config.mode2)
            pairs.append((ref.tag_add(start, index), data))
        expected[delay_class] = pairs
    return expected


# ----------------------------------------------------------------------------
# Reciprocal normalization
# ----------------------------------------------------------------------------
def test_reciprocal_values():
    assert ref.RECIPROCAL[1] == 32768
    for divisor in range(1, 31):
        assert ref.RECIPROCAL[divisor] == -(-32768 // divisor)
        assert ref.RECIPROCAL[divisor] * divisor >= 32768 > (ref.RECIPROCAL[divisor] - 1) * divisor


def test_exact_division_rounds_half_away_from_zero():
    assert ref.divide_exact(3, 2) == 2
    assert ref.divide_exact(-3, 2) == -2
    assert ref.divide_exact(5, 4) == 1
    assert ref.divide_exact(-7, 4) == -2
    assert ref.divide_exact(0, 7) == 0


def test_table_equals_exact_division_full_grid():
    failures = [(numerator, divisor)
                for divisor in range(1, 31)
                for numerator in range(-960, 961)
                if ref.divide_table(numerator, divisor) != ref.divide_exact(numerator, divisor)]
    assert failures == []


def test_table_equals_exact_division_for_every_lane_input():
    numerators = {}
    for csi0 in range(16):
        for csi1 in range(16):
            divisor = csi0 + csi1
            if divisor == 0:
                continue
            found = numerators.setdefault(divisor, set())
            for value0 in range(-32, 32):
                found.update(csi0 * value0 + csi1 * value1 for value1 in range(-32, 32))

    checked = 0
    for divisor, found in numerators.items():
        for numerator in found:
            assert abs(numerator) <= 960
            result = ref.divide_table(numerator, divisor)
            assert result == ref.divide_exact(numerator, divisor), (numerator, divisor)
            assert -32 <= result <= 31
            checked += 1
    assert sorted(numerators) == list(range(1, 31))
    assert checked > 20000


def test_combine_cell_both_paths_agree():
    rng = random.Random(11)
    for _ in range(20000):
        cell0 = random_cell(rng)
        cell1 = random_cell(rng)
        weights = (rng.random() > 0.1, rng.random() > 0.1)
        assert (ref.combine_cell(cell0, cell1, *weights)
                == ref.combine_cell(cell0, cell1, *weights, exact=True))


def test_combine_cell_values():
    assert ref.combine_cell(0, 0) == 0
    assert ref.combine_cell(ref.pack_cell(5, -3, 0), ref.pack_cell(7, 1, 0)) == 0
    assert ref.combine_cell(ref.pack_cell(3, -3, 1), ref.pack_cell(4, -4, 1)) == ref.pack_cell(4, -4, 2)
    assert ref.combine_cell(ref.pack_cell(31, -32, 15), ref.pack_cell(31, -32, 15)) == ref.pack_cell(31, -32, 15)
    assert ref.combine_cell(ref.pack_cell(9, 9, 6), ref.pack_cell(-9, 2, 9), weight0=False) == ref.pack_cell(-9, 2, 9)


# ----------------------------------------------------------------------------
# Ring layout and configuration check
# ----------------------------------------------------------------------------
def test_ring_layout_formulas():
    assert ref.TRIANGLE[0] == 0
    assert ref.TRIANGLE[95] == 4560
    for interleave in range(16):
        assert ref.ring_base(0, interleave) == 0
        for delay_class in range(ref.CLASSES):
            assert ref.class_delay(delay_class, interleave) == interleave * (95 - delay_class)
            assert ref.ring_length(delay_class, interleave) == interleave * (95 - delay_class) + 3
            if delay_class:
                assert (ref.ring_base(delay_class, interleave)
                        == ref.ring_base(delay_class - 1, interleave)
                        + ref.ring_length(delay_class - 1, interleave))
        assert ref.words_per_branch(interleave) == 288 + 4560 * interleave


def test_word_location():
    assert ref.word_location(0, 0, True) == (0, 0)
    assert ref.word_location(2048, 1, True) == (6, 0)
    assert ref.word_location(9407, 1, True) == (9, 1215)
    assert ref.word_location(18527, 0, False) == (9, 95)
    assert ref.word_location(18527, 1, False) == (9, 95)
    assert ref.word_location(2047, 0, False) == (0, 2047)


@pytest.mark.parametrize("interleave", range(16))
@pytest.mark.parametrize("mode2", [False, True])
@pytest.mark.parametrize("diversity, branch_select", [(True, 0), (False, 0), (False, 1)])
def test_configuration_check(interleave, mode2, diversity, branch_select):
    config = Config(diversity, branch_select, mode2, interleave)
    valid = interleave in (0, 1, 2, 4) and not (diversity and interleave == 4)
    assert ref.config_valid(config) == valid
    if valid:
        words = ref.check_layout(config)
        assert words == len(ref.branches_of(config)) * (288 + 4560 * interleave)

    model = TdicModel(config)
    assert model.status.cfg_err == (not valid)
    if not valid:
        with pytest.raises(ref.ModelError):
            model.feed(Beat(0, branch_select, 95, 0, 0))


@pytest.mark.parametrize("config", [Config(True, 0, False, 4), Config(False, 0, False, 8),
                                    Config(True, 0, True, 3), Config(False, 1, False, 15)])
def test_rejected_layouts_overflow(config):
    with pytest.raises(ref.LayoutError):
        ref.check_layout(config)


def test_layout_check_finds_shared_words():
    def short_base(delay_class, interleave):
        return interleave * ref.TRIANGLE[delay_class] + 2 * delay_class
    with pytest.raises(ref.LayoutError, match="already used"):
        ref.check_layout(Config(True, 0, False, 1), base=short_base)


def test_hold_cycles():
    assert ref.hold_cycles(ref.HOLD_DEFAULT) == 112640
    assert ref.hold_cycles(0) == 64 * 65536
    assert ref.hold_cycles(1) == 64


# ----------------------------------------------------------------------------
# Start alignment and pairing
# ----------------------------------------------------------------------------
def test_tag_distance():
    assert ref.tag_distance(0, 203) == 1
    assert ref.tag_distance(203, 0) == -1
    assert ref.tag_distance(101, 0) == 101
    assert ref.tag_distance(102, 0) == -102


@pytest.mark.parametrize("first0, first1, expected_start", [(10, 12, 13), (12, 10, 13), (201, 0, 1),
                                                             (0, 201, 1)])
def test_start_at_later_symbol_boundary(first0, first1, expected_start):
    config = Config(True, 0, False, 0)
    rng = random.Random(first0)
    events = []
    words = {}
    for branch, first in ((0, first0), (1, first1)):
        for index in range(8):
            symbol = ref.tag_add(first, index)
            word = random_word(rng)
            words[branch, symbol] = word
            events.append(Beat(2 * index + 16 * branch, branch, 95, symbol, word))
    result = ref.run_model(config, merge(events))

    symbols = [output.symbol for output in result.outputs]
    assert symbols[0] == expected_start
    assert symbols == [ref.tag_add(expected_start, k) for k in range(len(symbols))]
    for output in result.outputs:
        assert output.data == ref.combine_word(words[0, output.symbol], words[1, output.symbol], False)
    assert not any(result.status.tag_err)


def test_pairing_waits_for_the_later_branch():
    config = Config(True, 0, False, 0)
    model = TdicModel(config)
    for cycle, symbol in ((0, 49), (1, 50)):
        for branch in (0, 1):
            model.feed(Beat(cycle, branch, 95, symbol, 0))
    model.feed(Beat(2, 0, 95, 51, numbered_word(1)))
    model.feed(Beat(3, 0, 95, 52, numbered_word(2)))
    model.advance(20)
    assert [output.symbol for output in model.outputs] == [50]

    model.feed(Beat(21, 1, 95, 51, numbered_word(3)))
    model.advance(30)
    assert [output.symbol for output in model.outputs] == [50, 51]
    assert model.outputs[-1].data == ref.combine_word(numbered_word(1), numbered_word(3), False)


def test_one_read_per_cycle_branch0_first():
    start = 20
    model = TdicModel(Config(True, 0, False, 0))
    schedule = [(0, (94, start - 1), (94, start - 1)),
                (1, (94, start), (94, start)),
                (2, (95, start), (95, start)),
                (3, (95, start + 1), (94, start + 1)),
                (4, (94, start + 1), (95, start + 1))]
    for cycle, beat0, beat1 in schedule:
        model.feed(Beat(cycle, 0, beat0[0], beat0[1], numbered_word(cycle)))
        model.feed(Beat(cycle, 1, beat1[0], beat1[1], numbered_word(cycle + 8)))

    issued = {}
    for cycle in range(5, 20):
        model.advance(cycle)
        for output in model.outputs[len(issued):]:
            issued[output.delay_class, output.symbol] = cycle
    assert list(issued) == [(94, start), (95, start), (94, start + 1), (95, start + 1)]
    assert issued[95, start + 1] == issued[94, start + 1] + 1


# ----------------------------------------------------------------------------
# Tag wrap, lead limit
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("lag", [0, 1, 2, -1, -2])
def test_tag_wrap_with_skew(lag):
    config = Config(True, 0, False, 2)
    classes = [92, 93, 94, 95]
    count = 40
    start = 190
    rng = random.Random(100 + lag)
    words0 = symbol_words(rng, classes, count)
    words1 = symbol_words(rng, classes, count)
    events = merge(stream_events(start, classes, words0, 0, max(0, -lag)),
                   stream_events(start, classes, words1, 1, max(0, lag)))

    model = TdicModel(config)
    stalled = False
    leads = set()
    for event in events:
        model.feed(event)
        stalled |= any(model.lead_stalled)
        leads.update(ref.tag_distance(model.tags[0][c], model.tags[1][c]) for c in classes)
    result = model.finish()

    assert not stalled
    assert lag in leads and max(map(abs, leads)) == abs(lag)
    assert by_class(result.outputs) == expected_pairs(config, start, words0, words1, count)
    symbols = [symbol for symbol, _ in by_class(result.outputs)[95]]
    assert symbols[12:16] == [202, 203, 0, 1]
    assert result.status.flags() == dict.fromkeys(result.status.flags(), False)


@pytest.mark.parametrize("lag", [3, -3, 6])
def test_lead_limit_stalls_without_loss_of_data(lag):
    config = Config(True, 0, False, 1)
    classes = [90, 95]
    count = 30
    start = 198
    rng = random.Random(200 + lag)
    words0 = symbol_words(rng, classes, count)
    words1 = symbol_words(rng, classes, count)
    events = merge(stream_events(start, classes, words0, 0, max(0, -lag)),
                   stream_events(start, classes, words1, 1, max(0, lag)))

    model = TdicModel(config)
    stalled = [False, False]
    leads = set()
    for event in events:
        model.feed(event)
        stalled = [seen or now for seen, now in zip(stalled, model.lead_stalled)]
        leads.update(ref.tag_distance(model.tags[0][c], model.tags[1][c]) for c in classes)
    result = model.finish()

    assert stalled == [lag > 0, lag < 0]
    assert max(map(abs, leads)) == 2
    assert by_class(result.outputs) == expected_pairs(config, start, words0, words1, count)
    assert all(model.tags[0][c] == model.tags[1][c] for c in classes)


# ----------------------------------------------------------------------------
# Skipped symbols and tag errors
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("missing", [[3], [3, 4], [3, 7, 8]])
def test_skipped_symbols_are_filled_with_erased_words(missing):
    config = Config(True, 0, False, 1)
    classes = [94, 95]
    count = 12
    start = 60
    rng = random.Random(len(missing))
    words0 = symbol_words(rng, classes, count)
    words1 = symbol_words(rng, classes, count)
    events0 = [event for event in stream_events(start, classes, words0, 0)
               if ref.tag_distance(event.symbol, start) not in missing]
    events1 = stream_events(start, classes, words1, 1)
    result = ref.run_model(config, merge(events0, events1))

    for index in missing:
        for delay_class in classes:
            words0[delay_class][index] = 0
    assert by_class(result.outputs) == expected_pairs(config, start, words0, words1, count)
    assert result.status.skip == [True, False]
    assert result.status.tag_err == [False, False]


def test_tag_errors_discard_the_beat():
    config = Config(True, 0, False, 0)
    classes = [95]
    count = 10
    start = 5
    rng = random.Random(3)
    words0 = symbol_words(rng, classes, count)
    words1 = symbol_words(rng, classes, count)
    clean = merge(stream_events(start, classes, words0, 0), stream_events(start, classes, words1, 1))
    expected = ref.run_model(config, clean).outputs

    bad = [Beat(1000, 0, 95, start + 9, random_word(rng)),
           Beat(1001, 0, 95, start + 13, random_word(rng)),
           Beat(1002, 0, 95, 204, random_word(rng)),
           Beat(1003, 0, 96, start + 10, random_word(rng)),
           Beat(1004, 0, 127, 255, random_word(rng))]
    result = ref.run_model(config, clean + bad)
    assert result.outputs == expected
    assert result.status.tag_err == [True, False]
    assert result.status.skip == [False, False]


# ----------------------------------------------------------------------------
# Lost branch
# ----------------------------------------------------------------------------
def test_lost_branch_drain_oldest_first_with_own_tag():
    config = Config(True, 0, False, 1)
    words = {(branch, symbol): numbered_word(256 * branch + symbol)
             for branch in (0, 1) for symbol in range(79, 103)}
    model = TdicModel(config)
    cycle = 0
    for symbol in range(79, 100):
        for branch in (0, 1):
            model.feed(Beat(cycle, branch, 85, symbol, words[branch, symbol]))
        cycle += 1
    for symbol in (100, 101, 102):
        model.feed(Beat(cycle, 0, 85, symbol, words[0, symbol]))
        cycle += 1
    model.advance(cycle + 10)

    assert model.lead_stalled == [True, False]
    assert model.outputs[-1].symbol == 99
    paired = len(model.outputs)
    model.feed(HoldExpiry(cycle + 20, 1))
    result = model.finish()

    assert result.status.lost == [False, True]
    drained = result.outputs[paired:]
    assert [(o.delay_class, o.symbol) for o in drained] == [(85, 100), (85, 101), (85, 102)]
    assert [o.data for o in drained] == [words[0, 90], words[0, 91], words[0, 92]]
    for output in result.outputs[:paired]:
        old = output.symbol - 10
        expected = ref.combine_word(words[0, old], words[1, old], False) if old >= 80 else 0
        assert output.data == expected


def test_lost_branch_drain_covers_every_class_in_two_passes():
    config = Config(True, 0, False, 0)
    model = TdicModel(config)
    for branch in (0, 1):
        model.feed(Beat(0, branch, 0, 9, 0))
    cycle = 1
    for delay_class in range(ref.CLASSES):
        for branch in (0, 1):
            model.feed(Beat(cycle, branch, delay_class, 10, numbered_word(delay_class)))
        cycle += 1
    leads = {3: 1, 40: 2, 41: 2, 90: 1}
    for delay_class, lead in sorted(leads.items()):
        for symbol in range(11, 11 + lead):
            model.feed(Beat(cycle, 1, delay_class, symbol, numbered_word(1000 + 10 * delay_class + symbol)))
            cycle += 1
    model.feed(Beat(cycle, 1, 40, 13, 0))
    model.advance(cycle + 5)
    assert model.lead_stalled == [False, True]
    paired = len(model.outputs)
    result = model.run([HoldExpiry(cycle + 6, 0)])

    drained = result.outputs[paired:paired + 6]
    assert [(o.delay_class, o.symbol) for o in drained] == [(3, 11), (40, 11), (41, 11), (90, 11),
                                                             (40, 12), (41, 12)]
    for output in drained:
        assert output.data == numbered_word(1000 + 10 * output.delay_class + output.symbol)
    assert result.outputs[paired + 6:] == [ref.Output(40, 13, 0)]
    assert result.status.lost == [True, False]


def test_lost_at_start_uses_live_branch_alone():
    config = Config(True, 0, False, 0)
    model = TdicModel(config)
    words = [numbered_word(symbol) for symbol in range(12)]
    for symbol in range(3):
        model.feed(Beat(symbol, 0, 95, 100 + symbol, words[symbol]))
    model.advance(10)
    assert model.outputs == [] and model.start is None
    model.feed(HoldExpiry(11, 1))
    for symbol in range(3, 12):
        model.feed(Beat(9 + symbol, 1, 95, 0, 0))
        model.feed(Beat(9 + symbol, 0, 95, 100 + symbol, words[symbol]))
    result = model.finish()

    assert [(o.symbol, o.data) for o in result.outputs] == [(100 + k, words[k]) for k in range(1, 12)]
    assert result.status.lost == [False, True]
    assert not any(result.status.tag_err)


def test_hold_expiry_needs_a_waiting_branch():
    model = TdicModel(Config(True, 0, False, 1))
    with pytest.raises(ref.ModelError):
        model.feed(HoldExpiry(0, 1))
    for cycle, symbol in ((1, 3), (2, 4)):
        for branch in (0, 1):
            model.feed(Beat(cycle, branch, 95, symbol, 0))
    with pytest.raises(ref.ModelError):
        model.feed(HoldExpiry(10, 0))
    with pytest.raises(ref.ModelError):
        TdicModel(Config(False, 0, False, 1)).feed(HoldExpiry(0, 1))


def test_lost_mode_weights_differ_from_single_branch_passthrough():
    odd = ref.cells_word([ref.pack_cell(7, -5, 0), ref.pack_cell(-3, 2, 4), 0, ref.pack_cell(1, 1, 15)])
    single = ref.run_model(Config(False, 0, False, 0),
                           [Beat(0, 0, 95, 7, 0), Beat(1, 0, 95, 8, odd)])
    assert single.outputs == [ref.Output(95, 8, odd)]

    model = TdicModel(Config(True, 0, False, 0))
    model.feed(Beat(0, 0, 95, 7, 0))
    model.feed(Beat(1, 0, 95, 8, 0))
    model.feed(HoldExpiry(5, 1))
    result = model.run([Beat(6, 0, 95, 9, odd)])
    assert result.outputs[-1] == ref.Output(95, 9, odd & ~0xFFFF)


# ----------------------------------------------------------------------------
# Forwarding and ring reuse
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("diversity, branch_select", [(True, 0), (False, 0), (False, 1)])
def test_forwarding_at_zero_delay(diversity, branch_select):
    config = Config(diversity, branch_select, False, 0)
    classes = list(range(0, 96, 5))
    count = 9
    rng = random.Random(17)
    words = [symbol_words(rng, classes, count), symbol_words(rng, classes, count)]
    events = merge(*(stream_events(150, classes, words[b], b) for b in ref.branches_of(config)))
    result = ref.run_model(config, events)

    expected = expected_pairs(config, 150, words[0] if 0 in ref.branches_of(config) else None,
                              words[1] if 1 in ref.branches_of(config) else None, count)
    assert by_class(result.outputs) == expected
    if not diversity:
        assert all(data == words[branch_select][c][ref.tag_distance(s, 150)]
                   for c, pairs in by_class(result.outputs).items() for s, data in pairs)


def test_class44_single_branch_delay_of_one_frame():
    config = Config(False, 1, False, 4)
    assert ref.class_delay(44, 4) == 204
    count = 400
    words = {44: [numbered_word(index) for index in range(count)]}
    result = ref.run_model(config, stream_events(0, [44], words, 1))

    assert len(result.outputs) == count
    for index, output in enumerate(result.outputs):
        assert output.symbol == index % 204
        if index < 204:
            assert output.data == 0
        else:
            assert output.data == words[44][index - 204]
            assert output.data != words[44][index]


# ----------------------------------------------------------------------------
# Mode 2, lanes, rounding paths, monitor, disable
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("diversity", [True, False])
def test_mode2_ignores_and_clears_upper_cells(diversity):
    config = Config(diversity, 0, True, 1)
    classes = [93, 95]
    count = 8
    rng = random.Random(5)
    words0 = symbol_words(rng, classes, count)
    words1 = symbol_words(rng, classes, count)
    streams = [stream_events(30, classes, words0, 0)]
    if diversity:
        streams.append(stream_events(30, classes, words1, 1))
    result = ref.run_model(config, merge(*streams))

    assert all(output.data >> 32 == 0 for output in result.outputs)
    assert any(output.data for output in result.outputs)
    assert by_class(result.outputs) == expected_pairs(config, 30, words0,
                                                      words1 if diversity else None, count)


def test_two_lane_spacing_keeps_content():
    config = Config(True, 0, False, 1)
    classes = [91, 92, 93, 94, 95]
    count = 12
    rng = random.Random(8)
    words0 = symbol_words(rng, classes, count)
    words1 = symbol_words(rng, classes, count)
    events = merge(stream_events(7, classes, words0, 0, width=1),
                   stream_events(7, classes, words1, 1, lag=1, width=1))

    class Recorder(TdicModel):
        def read(self, delay_class, symbol):
            read_cycles.append(self.cycle)
            super().read(delay_class, symbol)

    read_cycles = []
    full = ref.run_model(config, events)
    spaced = Recorder(config, lanes=2).run(events)

    assert by_class(spaced.outputs) == by_class(full.outputs)
    assert all(later - earlier >= 2 for earlier, later in zip(read_cycles, read_cycles[1:]))


def test_table_and_exact_models_agree():
    config = Config(True, 0, False, 2)
    classes = [88, 95]
    count = 40
    rng = random.Random(9)
    words0 = symbol_words(rng, classes, count)
    words1 = symbol_words(rng, classes, count)
    events = merge(stream_events(100, classes, words0, 0), stream_events(100, classes, words1, 1, lag=2))
    assert ref.run_model(config, events).outputs == ref.run_model(config, events, exact=True).outputs


def test_monitor_mean_of_finished_symbol():
    config = Config(False, 0, False, 1)
    cell = ref.pack_cell(1, 1, 3)
    words = [ref.cells_word([cell, cell, cell, ref.pack_cell(0, 0, 10)]),
             ref.cells_word([cell, 0, 0, 0])]
    events = [Beat(0, 0, 0, 40, 0), Beat(1, 0, 0, 41, words[0]), Beat(2, 0, 1, 41, words[1]),
              Beat(3, 0, 0, 42, words[1])]
    result = ref.run_model(config, events)
    assert result.monitor[0] == [ref.MonitorResult(16 * 22 // 8, 41, 8)]
    assert result.monitor[1] == []


def test_disable_drops_buffered_beats():
    config = Config(True, 0, False, 0)
    model = TdicModel(config)
    for branch in (0, 1):
        model.feed(Beat(0, branch, 95, 1, 0))
    model.feed(Beat(1, 0, 95, 2, numbered_word(2)))
    model.feed(Disable(1))
    result = model.finish()
    assert result.outputs == []
    with pytest.raises(ref.ModelError):
        model.feed(Beat(3, 1, 95, 2, 0))


# ----------------------------------------------------------------------------
# Core reset release, ACTIVE after a disable, monitor registers
# ----------------------------------------------------------------------------
def test_first_ready_edge_after_core_reset_release():
    assert ref.first_ready_edge() == 2058
    assert sum(edges for _, edges in ref.RELEASE_STEPS[:4]) == 6
    assert sum(edges for _, edges in ref.RELEASE_STEPS[:5]) == 2054


def test_earliest_active_low_is_second_hclk_edge_after_the_fall():
    hclk = [3.0 + 20.0 * k for k in range(100)]
    assert ref.earliest_active_low(1000.0, 22.372, hclk) == 1043.0
    assert ref.earliest_active_low(1000.0, 11.186, hclk) == 1043.0
    assert ref.earliest_active_low(1001.0, 2.0, hclk) == 1043.0
    assert ref.earliest_active_low(990.0, 5.0, hclk) == 1023.0
    with pytest.raises(ref.ModelError):
        ref.earliest_active_low(1970.0, 11.186, hclk)


@pytest.mark.parametrize("offset", [0.5 + 0.25 * k for k in range(80)])
def test_half_rate_core_cycle_always_moves_the_active_edge(offset):
    # A fall one core cycle early reads 0 at an earlier HCLK edge whatever the phase.
    hclk = [offset + 20.0 * k for k in range(100)]
    last = 1000.0
    assert (ref.earliest_active_low(last - 22.372, 22.372, hclk)
            < ref.earliest_active_low(last, 22.372, hclk))


def test_monitor_register_after_a_reset_of_one_domain():
    first = ref.MonitorResult(0x6B, 82, 192)
    second = ref.MonitorResult(0x70, 83, 192)
    assert ref.monitor_word(first) == 0x00C0526B

    register = ref.MonitorRegister()
    register.publish(first)
    assert register.read() == ref.monitor_word(first)
    register.core_reset()
    assert register.read() == 0

    register = ref.MonitorRegister()
    register.publish(first)
    register.publish(second)
    register.core_reset()
    assert register.read() == ref.monitor_word(second)

    register = ref.MonitorRegister()
    register.publish(first)
    register.hclk_reset()
    assert register.read() == ref.monitor_word(first)

    register = ref.MonitorRegister()
    register.publish(first)
    register.publish(second)
    register.hclk_reset()
    assert register.read() == 0


def test_monitor_register_after_both_resets():
    register = ref.MonitorRegister()
    register.publish(ref.MonitorResult(0x20, 5, 384))
    register.core_reset()
    register.hclk_reset()
    assert register.read() == 0
    register.publish(ref.MonitorResult(0x31, 6, 384))
    assert register.read() == ref.monitor_word(ref.MonitorResult(0x31, 6, 384))

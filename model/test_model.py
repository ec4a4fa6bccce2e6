import pytest

import dint_model as dm
import gen_cases

CASE_NAMES = (gen_cases.CASE_DIR / "cases.txt").read_text().split()


def lanes(word):
    return [(word >> (6 * lane)) & 0x3F for lane in range(72)]


def codeword(profile, shortened, punctured, values, counts=None):
    total = dm.transmitted_bits(shortened, punctured)
    counts = counts or gen_cases.uniform_counts(total, 14)
    items = [dm.Header(profile, shortened, punctured)]
    start = 0
    for count in counts:
        items.append(dm.Data(tuple(values[start:start + count])))
        start += count
    return items


def kinds(channel):
    return [(event.kind, event.error) for event in channel.events]


# WORD LAYOUT

def test_lane_position():
    assert dm.word_position(0, 0) == 0
    assert dm.word_position(0, 1) == 5
    assert dm.word_position(4, 71) == 359
    assert dm.word_position(17, 7) == 1117
    assert dm.word_position(208, 0) == 14763
    assert dm.word_position(224, 71) == 16199


def test_every_position_once():
    positions = [p for word in range(225) for p in dm.word_positions(word)]
    assert sorted(positions) == list(range(16200))


def test_single_information_bit():
    values = [0] * 16200
    values[1117] = -5
    words = dm.codeword_words(values, 0, 0)
    assert words[17] == 0x3B << 42
    assert all(word == 0 for index, word in enumerate(words) if index != 17)


def test_single_parity_bit():
    values = [0] * 16200
    values[14763] = 9
    words = dm.codeword_words(values, 0, 0)
    assert words[208] == 9
    assert sum(1 for word in words if word) == 1


def test_shortened_restore():
    words = dm.codeword_words([-1] * (16200 - 10), 10, 0)
    for word in range(195, 200):
        assert lanes(words[word]) == [0x3F] * 70 + [0x1F, 0x1F]
    assert lanes(words[194]) == [0x3F] * 72
    assert lanes(words[200]) == [0x3F] * 72


def test_punctured_restore():
    words = dm.codeword_words([-1] * (16200 - 10), 0, 10)
    for word in range(220, 225):
        assert lanes(words[word]) == [0x3F] * 70 + [0, 0]
    assert lanes(words[219]) == [0x3F] * 72


def test_short_codeword_layout():
    values = [1, 2, 3, 4, 5, 6, 7, -8, -9, -10]
    words = dm.codeword_words(values, 14400 - 7, 1800 - 3)
    assert lanes(words[0])[:3] == [1, 6, 0x1F]
    assert lanes(words[1])[:3] == [2, 7, 0x1F]
    assert lanes(words[2])[:2] == [3, 0x1F]
    assert lanes(words[5]) == [0x1F] * 72
    assert lanes(words[200])[:2] == [(-8) & 0x3F, 0]
    assert lanes(words[202])[:2] == [(-10) & 0x3F, 0]
    assert lanes(words[203]) == [0] * 72
    assert lanes(words[224]) == [0] * 72


def test_restore_threshold():
    assert dm.restore_threshold(195, 10, 0) == (70, 31)
    assert dm.restore_threshold(199, 10, 0) == (70, 31)
    assert dm.restore_threshold(194, 10, 0) == (72, 31)
    assert dm.restore_threshold(220, 0, 10) == (70, 0)
    assert dm.restore_threshold(224, 0, 10) == (70, 0)
    assert dm.restore_threshold(0, 14400, 0) == (0, 31)
    assert dm.restore_threshold(2, 14393, 1797) == (1, 31)
    assert dm.restore_threshold(203, 14393, 1797) == (0, 0)
    assert not dm.word_has_received_lane(5, 14393, 1797)
    assert dm.word_has_received_lane(4, 14393, 1797)


def test_restore_value():
    assert dm.restore_value(14399, 1, 0) == 31
    assert dm.restore_value(14398, 1, 0) is None
    assert dm.restore_value(16199, 0, 1) == 0
    assert dm.restore_value(16198, 0, 1) is None
    assert dm.restore_value(14400, 14400, 1800) == 0


# CHUNKS AND GROUPS

def test_five_chunks_in_one_beat():
    trace = dm.beat_trace([4, 14], 14394, 1788)
    assert trace[0].chunks == []
    assert trace[1].chunks == [0, 5, 14400, 14405, 14410]


def test_four_chunks_across_shortened_boundary():
    counts = gen_cases.uniform_counts(16166, 12)
    trace = dm.beat_trace(counts, 34, 0)
    assert trace[1197].start == 14364
    assert trace[1197].chunks == [14360, 14365, 14400, 14405]
    assert trace[1197].groups == [39]
    assert trace[1197].touched == [39, 40]


def test_three_groups_on_last_beat():
    trace = dm.beat_trace([2] + [14] * 26, 14037, 1797)
    assert trace[-1].groups == [0, 1, 40]
    assert all(beat.groups == [] for beat in trace[:-1])


def test_short_last_beat_splits_groups():
    trace = dm.beat_trace([14] * 26 + [2], 14037, 1797)
    assert trace[-2].groups == [0, 1]
    assert trace[-1].groups == [40]


def test_p352_last_beat():
    trace = dm.beat_trace([14] * 1132, 0, 352)
    assert trace[-1].groups == [43, 44]
    assert trace[-1].chunks == [15830, 15835, 15840, 15845]


def test_s355_beat_touches_three_groups():
    trace = dm.beat_trace([8] + gen_cases.uniform_counts(15837, 12), 355, 0)
    crossing = [beat for beat in trace if beat.start == 14036][0]
    assert crossing.touched == [38, 39, 40]
    assert crossing.groups == [38, 39]
    assert crossing.chunks == [14035, 14040]


def test_chunk_and_group_bounds():
    most_chunks = 0
    most_touched = 0
    for information in list(range(0, 20)) + list(range(350, 375)):
        for parity in range(0, 25):
            if information + parity == 0:
                continue
            shortened = 14400 - information
            punctured = 1800 - parity
            total = information + parity
            for start in range(max(0, information - 14), total):
                for count in range(1, min(14, total - start) + 1):
                    chunks = dm.beat_chunks(start, count, shortened, punctured)
                    touched = dm.beat_touched_groups(start, count, shortened, punctured)
                    most_chunks = max(most_chunks, len(chunks))
                    most_touched = max(most_touched, len(touched))
    assert most_chunks == 5
    assert most_touched == 3


# PROTOCOL RULES

def test_good_codeword():
    values = list(range(-10, 10)) + [3] * 4
    channel = dm.run_channel(codeword(6, 14390, 1786, values))
    assert kinds(channel) == [(dm.STORED, 0)]
    assert channel.codewords[0].profile == 6
    assert channel.codewords[0].words == dm.codeword_words(values, 14390, 1786)


@pytest.mark.parametrize("shortened, punctured", [(14401, 0), (0, 1801), (14400, 1800)])
def test_header_out_of_range(shortened, punctured):
    items = [dm.Header(1, shortened, punctured), dm.Data((1,) * 14), dm.Data((2,))]
    items += codeword(3, 14399, 1799, [7, 8])
    channel = dm.run_channel(items)
    assert kinds(channel) == [(dm.ERRORED, 1), (dm.STORED, 0)]
    assert len(channel.codewords) == 1


def test_single_bit_header_is_legal():
    channel = dm.run_channel(codeword(0, 14400, 1799, [5]))
    assert kinds(channel) == [(dm.STORED, 0)]


@pytest.mark.parametrize("count", [0, 15])
def test_count_out_of_range(count):
    items = [dm.Header(0, 14380, 1780), dm.Data((1,) * 14, count=count), dm.Data((1,) * 14)]
    channel = dm.run_channel(items)
    assert kinds(channel) == [(dm.ERRORED, 2)]
    assert channel.hunting


def test_overrun():
    items = [dm.Header(0, 14390, 1790), dm.Data((1,) * 14), dm.Data((1,) * 7), dm.Data((1,) * 6)]
    channel = dm.run_channel(items)
    assert kinds(channel) == [(dm.ERRORED, 3)]
    assert channel.codewords == []


def test_header_inside_codeword():
    items = [dm.Header(0, 14390, 1790), dm.Data((1,) * 14)]
    items += codeword(2, 14390, 1790, [4] * 20)
    channel = dm.run_channel(items)
    assert kinds(channel) == [(dm.ERRORED, 4), (dm.STORED, 0)]
    assert channel.events[0].index == 2
    assert channel.codewords[0].words == dm.codeword_words([4] * 20, 14390, 1790)


def test_stray_beat():
    items = codeword(0, 14390, 1790, [1] * 20) + [dm.Data((1, 2)), dm.Data((3,))]
    channel = dm.run_channel(items)
    assert kinds(channel) == [(dm.STORED, 0), (dm.ERRORED, 5)]


def test_hunting_after_reset_is_silent():
    items = [dm.Data((1, 2)), dm.Data((3,))] + codeword(0, 14390, 1790, [1] * 20)
    channel = dm.run_channel(items)
    assert kinds(channel) == [(dm.STORED, 0)]


def test_filtered_profile():
    items = codeword(3, 14390, 1790, [1] * 20) + codeword(4, 14390, 1790, [2] * 20)
    channel = dm.run_channel(items, mask=0xFFFF & ~(1 << 3))
    assert kinds(channel) == [(dm.DROPPED, 0), (dm.STORED, 0)]
    assert [cw.profile for cw in channel.codewords] == [4]


def test_filtered_codeword_reports_errors():
    items = [dm.Header(3, 14390, 1790), dm.Data((1,) * 14), dm.Data((1,) * 7)]
    channel = dm.run_channel(items, mask=0)
    assert kinds(channel) == [(dm.DROPPED, 0), (dm.ERRORED, 3)]


def test_mask_acts_at_next_header():
    items = [dm.Header(3, 14390, 1790), dm.Data((1,) * 14), dm.Mask(0), dm.Data((1,) * 6)]
    items += codeword(3, 14390, 1790, [1] * 20)
    channel = dm.run_channel(items)
    assert kinds(channel) == [(dm.STORED, 0), (dm.DROPPED, 0)]


def test_disable_drops_open_codeword():
    items = [dm.Header(0, 14390, 1790), dm.Data((1,) * 14), dm.Enable(False), dm.Enable(True)]
    items += [dm.Data((1,) * 6)] + codeword(1, 14390, 1790, [1] * 20)
    channel = dm.run_channel(items)
    assert kinds(channel) == [(dm.DROPPED, 0), (dm.STORED, 0)]
    assert [cw.profile for cw in channel.codewords] == [1]


def test_disable_after_commit_keeps_codeword():
    items = codeword(0, 14390, 1790, [1] * 20) + [dm.Enable(False)]
    channel = dm.run_channel(items)
    assert kinds(channel) == [(dm.STORED, 0)]
    assert len(channel.codewords) == 1


def test_disabled_channel_takes_no_beat():
    channel = dm.Channel(enable=False)
    with pytest.raises(ValueError):
        channel.apply(dm.Header(0, 0, 0))


# ARBITER

def test_single_request_gets_port_zero():
    grants = dm.run_arbiter([({5}, (), ()), ((), (), ())])
    assert grants == [[], [(0, 5)]]


def test_round_robin_and_lowest_port():
    arbiter = dm.Arbiter()
    assert arbiter.step({2, 6}) == []
    assert arbiter.step() == [(0, 2)]
    assert arbiter.step({1}) == [(1, 6)]
    assert arbiter.step() == [(2, 1)]
    assert arbiter.step(last_taken={0}) == []
    assert arbiter.step({0}) == []
    assert arbiter.step() == [(0, 0)]


def test_no_second_port_for_a_channel():
    arbiter = dm.Arbiter()
    arbiter.step({4})
    assert arbiter.step({4}) == [(0, 4)]
    assert arbiter.step({4}) == []
    assert arbiter.pending[4] == 2
    assert arbiter.step(last_taken={0}) == []
    assert arbiter.step() == [(0, 4)]
    arbiter.step([4])
    with pytest.raises(ValueError):
        arbiter.step([4])


def test_all_ports_busy():
    arbiter = dm.Arbiter()
    arbiter.step({0, 1, 2, 3, 4})
    grants = [arbiter.step() for _ in range(6)]
    assert grants == [[(0, 0)], [(1, 1)], [(2, 2)], [(3, 3)], [], []]
    arbiter.step(last_taken={2})
    assert arbiter.step() == [(2, 4)]


def test_closed_port_releases_the_channel():
    arbiter = dm.Arbiter()
    arbiter.step({3})
    assert arbiter.step({3}) == [(0, 3)]
    assert arbiter.step(closed={0}) == []
    assert arbiter.step() == [(1, 3)]
    assert arbiter.step(last_taken={0}) == []
    assert arbiter.owner == [None, 3, None, None]


def test_pointer_skips_a_holder():
    arbiter = dm.Arbiter()
    arbiter.step({7})
    arbiter.step()
    arbiter.step({7, 0})
    assert arbiter.step() == [(1, 0)]
    assert arbiter.step() == []


# FILE FORMATS

def test_header_line():
    line = gen_cases.beat_line(dm.Header(3, 34, 1797))
    assert len(line) == 24
    assert int(line, 16) == 1 << 95 | 3 | 34 << 4 | 1797 << 18


def test_data_line():
    line = gen_cases.beat_line(dm.Data((-1, 5)))
    assert int(line, 16) == 2 << 88 | 5 << 6 | 0x3F


def test_word_line():
    line = gen_cases.word_line(9, True, False, 0x15)
    assert len(line) == 112
    assert int(line, 16) == 9 << 444 | 1 << 443 | 0x15


# CASE FILES

def signed(value):
    return value - 64 if value >= 32 else value


def read_beats(path):
    items = []
    lines = path.read_text().split()
    assert lines[-1] == "f" * 24
    for line in lines[:-1]:
        assert len(line) == 24
        value = int(line, 16)
        assert value & (0x7 << 92 | 0xF << 84) == 0
        data = value & ((1 << 84) - 1)
        if value >> 95:
            items.append(dm.Header(data & 0xF, (data >> 4) & 0x3FFF, (data >> 18) & 0x7FF))
        else:
            count = (value >> 88) & 0xF
            lanes_used = min(count, 14)
            values = tuple(signed((data >> (6 * lane)) & 0x3F) for lane in range(lanes_used))
            items.append(dm.Data(values, count=count))
    return items


def test_case_list():
    assert len(CASE_NAMES) == len(gen_cases.cases())
    assert len(set(CASE_NAMES)) == len(CASE_NAMES)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_file_round_trip(name):
    items = read_beats(gen_cases.CASE_DIR / f"{name}.beats.hex")
    channel = dm.run_channel(items)
    expected = []
    for codeword in channel.codewords:
        for word in range(225):
            top = codeword.profile << 12 | (word == 0) << 11 | (word == 224) << 10
            expected.append(f"{top:04x}{codeword.words[word]:0108x}")
    assert (gen_cases.CASE_DIR / f"{name}.words.hex").read_text().split() == expected + ["f" * 112]


def test_case_files_are_current():
    for name, items, rng in gen_cases.cases():
        beats, words, _ = gen_cases.case_text(items, rng)
        assert (gen_cases.CASE_DIR / f"{name}.beats.hex").read_text() == beats, name
        assert (gen_cases.CASE_DIR / f"{name}.words.hex").read_text() == words, name


def test_protocol_case_events():
    _, items, _ = [case for case in gen_cases.cases() if case[0] == "protocol_errors"][0]
    channel = dm.run_channel(items)
    assert kinds(channel) == [(dm.ERRORED, 1), (dm.ERRORED, 4), (dm.ERRORED, 3), (dm.STORED, 0),
                              (dm.ERRORED, 5), (dm.ERRORED, 1), (dm.ERRORED, 1), (dm.ERRORED, 2),
                              (dm.ERRORED, 2), (dm.STORED, 0), (dm.STORED, 0)]

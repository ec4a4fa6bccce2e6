import random
from pathlib import Path

import dint_model as dm

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
BEAT_SENTINEL = "f" * 24
WORD_SENTINEL = "f" * 112


# LINE FORMATS

def beat_line(item, filler=0):
    """Header or data beat as 96 bits, with filler in the fields that the channel ignores."""
    if isinstance(item, dm.Header):
        data = item.profile | item.shortened << 4 | item.punctured << 18
        data |= (filler & ((1 << 55) - 1)) << 29
        value = 1 << 95 | ((filler >> 55) & 0xF) << 88 | data
    else:
        count = item.beat_count
        data = 0
        for lane, soft_bit in enumerate(item.values[:min(count, dm.MAX_COUNT)]):
            data |= (soft_bit & 0x3F) << (dm.SOFT_BIT_WIDTH * lane)
        used = dm.SOFT_BIT_WIDTH * min(count, dm.MAX_COUNT)
        data |= (filler << used) & ((1 << 84) - 1)
        value = count << 88 | data
    return f"{value:024x}"


def word_line(profile, first, last, data):
    value = profile << 444 | int(first) << 443 | int(last) << 442 | data
    return f"{value:0112x}"


# BEAT SEQUENCES

def soft_bits(rng, total):
    return [rng.getrandbits(6) - 32 for _ in range(total)]


def uniform_counts(total, count, short_first=False):
    """Beats of one count; the odd beat goes last, or first with short_first."""
    full, rest = divmod(total, count)
    counts = [count] * full
    if rest:
        if short_first:
            counts.insert(0, rest)
        else:
            counts.append(rest)
    return counts


def random_counts(rng, total):
    counts = []
    while total:
        count = min(rng.randint(1, dm.MAX_COUNT), total)
        counts.append(count)
        total -= count
    return counts


def codeword_items(rng, profile, shortened, punctured, counts):
    values = soft_bits(rng, dm.transmitted_bits(shortened, punctured))
    items = [dm.Header(profile, shortened, punctured)]
    start = 0
    for count in counts:
        items.append(dm.Data(tuple(values[start:start + count])))
        start += count
    if start != len(values):
        raise ValueError("beat counts do not cover the codeword")
    return items


# CASE FILES

def case_text(items, rng=None):
    """Beat and word files of a case; rng, if given, fills the fields that the channel ignores."""
    channel = dm.run_channel(items)
    beat_lines = [beat_line(item, rng.getrandbits(59) if rng else 0) for item in items]
    word_lines = []
    for codeword in channel.codewords:
        for word, data in enumerate(codeword.words):
            word_lines.append(word_line(codeword.profile, word == 0, word == dm.WORDS - 1, data))
    beats = "\n".join(beat_lines + [BEAT_SENTINEL]) + "\n"
    words = "\n".join(word_lines + [WORD_SENTINEL]) + "\n"
    return beats, words, channel


def fixed_count_case(name, seed, codewords, count, short_first=False):
    rng = random.Random(seed)
    items = []
    for profile, shortened, punctured in codewords:
        total = dm.transmitted_bits(shortened, punctured)
        items += codeword_items(rng, profile, shortened, punctured,
                                uniform_counts(total, count, short_first))
    return name, items, None


def listed_case(name, seed, codewords):
    rng = random.Random(seed)
    items = []
    for profile, shortened, punctured, counts in codewords:
        items += codeword_items(rng, profile, shortened, punctured, counts)
    return name, items, None


def random_case(name, seed, codewords):
    rng = random.Random(seed)
    items = []
    for _ in range(codewords):
        while True:
            shortened = rng.randint(0, dm.INFORMATION_BITS)
            punctured = rng.randint(0, dm.PARITY_BITS)
            if not dm.header_error(shortened, punctured):
                break
        total = dm.transmitted_bits(shortened, punctured)
        items += codeword_items(rng, rng.randrange(dm.PROFILES), shortened, punctured,
                                random_counts(rng, total))
    return name, items, rng


def held_case(name, seed, held):
    """One codeword per count 1 to 14, whose beat across 14400-S starts with held positions in its chunk.

    The beat starts at position 355 + held, near the end of group 0, so with enough information bits
    it completes group 0, flushes the tail of group 1 and starts group 40. The parity length steps
    through every remainder modulo 5, so the last chunk is flushed with 0 to 4 positions.
    """
    rng = random.Random(seed)
    items = []
    for count in range(1, dm.MAX_COUNT + 1):
        crossing = 355 + held
        if count == 1:
            information_in_beat = 1
        else:
            information_in_beat = max(1, count - 1 - (held + count) % 3)
        information = crossing + information_in_beat
        parity = 3 * count - information_in_beat
        while parity % dm.STRIDE != (held + count) % dm.STRIDE:
            parity += 1
        shortened = dm.INFORMATION_BITS - information
        punctured = dm.PARITY_BITS - parity
        before = (crossing - 1) // count
        counts = [crossing - before * count] + [count] * before
        counts += uniform_counts(information + parity - crossing, count)
        items += codeword_items(rng, count, shortened, punctured, counts)
    return name, items, None


def protocol_case(name, seed):
    rng = random.Random(seed)
    items = []

    # header out of range, then beats discarded while hunting
    items.append(dm.Header(1, dm.INFORMATION_BITS + 1, 0))
    items += [dm.Data(tuple(soft_bits(rng, 14))), dm.Data(tuple(soft_bits(rng, 5)))]

    # header inside a codeword
    items += codeword_items(rng, 2, 14300, 1780, [14] * 8 + [8])[:4]

    # overrun beat on the codeword opened by that header
    opened = codeword_items(rng, 3, 14200, 1790, [14] * 14 + [6, 8])
    items += opened[:-1]
    items.append(dm.Data(tuple(soft_bits(rng, 14))))
    items.append(dm.Data(tuple(soft_bits(rng, 7))))

    # good codeword, then a stray beat
    items += codeword_items(rng, 4, 14350, 1790, [6, 14, 14, 14, 12])
    items.append(dm.Data(tuple(soft_bits(rng, 3))))
    items.append(dm.Data(tuple(soft_bits(rng, 9))))

    # header with no transmitted bit, header with P above 1800
    items.append(dm.Header(5, dm.INFORMATION_BITS, dm.PARITY_BITS))
    items.append(dm.Data(tuple(soft_bits(rng, 2))))
    items.append(dm.Header(6, 0, dm.PARITY_BITS + 1))

    # counts 0 and 15
    items.append(dm.Header(7, 14390, 1790))
    items.append(dm.Data(tuple(soft_bits(rng, 4))))
    items.append(dm.Data((), count=0))
    items.append(dm.Header(8, 14390, 1790))
    items.append(dm.Data(tuple(soft_bits(rng, 14)), count=15))

    # good codewords after the errors
    items += codeword_items(rng, 9, 13000, 1500, random_counts(rng, 1700))
    items += codeword_items(rng, 10, 14380, 1799, [7, 14])
    return name, items, rng


# CASE LIST

def cases():
    no_information = dm.INFORMATION_BITS
    return [
        fixed_count_case("full_s0_p0", 1, [(0, 0, 0), (15, 0, 0)], 14),
        random_case("random_a", 2, 2),
        random_case("random_b", 3, 2),
        random_case("random_c", 4, 3),
        fixed_count_case("r2_s0_p352", 5, [(1, 0, 352)], 14),
        fixed_count_case("r2_s0_p1794", 6, [(2, 0, 1794)], 14),
        fixed_count_case("r2_short_tail", 7, [(3, 14397, 1790), (4, 356, 1792)], 14, short_first=True),
        fixed_count_case("r2_p710", 8, [(5, 0, 710)], 14, short_first=True),
        fixed_count_case("r2_p1070", 9, [(6, 0, 1070)], 14, short_first=True),
        fixed_count_case("r2_p1430", 10, [(7, 0, 1430)], 14, short_first=True),
        fixed_count_case("r2_one_group", 11, [(8, no_information, 1700), (9, 14200, 1800)], 14),
        fixed_count_case("r2_two_groups", 12, [(10, 14040, 1780), (11, 14100, 1500)], 14),
        fixed_count_case("r3_s34", 13, [(12, 34, 0)], 12),
        listed_case("r3_s355", 14, [(13, 355, 0, [8] + uniform_counts(15837, 12))]),
        held_case("r3_held0", 15, 0),
        held_case("r3_held1", 16, 1),
        held_case("r3_held2", 17, 2),
        held_case("r3_held3", 18, 3),
        held_case("r3_held4", 19, 4),
        fixed_count_case("second_s14037_p1797", 20, [(14, 14037, 1797)], 14, short_first=True),
        fixed_count_case("second_s14037_p1797_tail", 25, [(14, 14037, 1797)], 14),
        listed_case("second_s14394_p1788", 21, [(15, 14394, 1788, [4, 14])]),
        fixed_count_case("parity_only", 22, [(0, no_information, 0)], 14),
        fixed_count_case("information_only", 23, [(1, 0, dm.PARITY_BITS)], 14),
        protocol_case("protocol_errors", 24),
    ]


def main():
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    for stale in CASE_DIR.glob("*.hex"):
        stale.unlink()
    names = []
    for name, items, rng in cases():
        beats, words, channel = case_text(items, rng)
        (CASE_DIR / f"{name}.beats.hex").write_text(beats)
        (CASE_DIR / f"{name}.words.hex").write_text(words)
        names.append(name)
        counters = " ".join(f"{kind} {value}" for kind, value in channel.counters.items())
        print(f"{name}: {len(items)} beats, {len(channel.codewords)} codewords, {counters}")
    (CASE_DIR / "cases.txt").write_text("\n".join(names) + "\n")


if __name__ == "__main__":
    main()

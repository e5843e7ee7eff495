from fpe_model.fft import bitrev7
from fpe_model.memory_map import BANKS, SLOTS, WORDS, address, bank, location, slot


def test_map_is_a_bijection():
    seen = {location(row, column) for row in range(128) for column in range(128)}
    assert len(seen) == 128 * 128 == BANKS * WORDS * SLOTS
    assert all(0 <= b < BANKS and 0 <= a < WORDS and 0 <= s < SLOTS for b, a, s in seen)


def test_lines_cycle_through_every_bank():
    for line in range(128):
        for by_row in (True, False):
            banks = [bank(line, j) if by_row else bank(j, line) for j in range(128)]
            for group in range(0, 128, 16):
                assert sorted(banks[group:group + 16]) == list(range(BANKS))


def test_pairs_share_a_word_and_lines_use_distinct_words():
    for line in range(128):
        for by_row in (True, False):
            words = set()
            for m in range(64):
                k = bitrev7(2 * m)
                assert bitrev7(2 * m + 1) == k + 64
                first = (line, k) if by_row else (k, line)
                second = (line, k + 64) if by_row else (k + 64, line)
                assert location(*first)[:2] == location(*second)[:2]
                assert slot(*first) != slot(*second)
                words.add((bank(*first), address(*first)))
            assert len(words) == 64


def test_pairs_of_a_group_use_four_banks():
    # pairs 4j to 4j+3 of a line share k[3:0] and arrive two cycles apart
    for line in range(128):
        for by_row in (True, False):
            for group in range(16):
                ks = [bitrev7(2 * m) for m in range(4 * group, 4 * group + 4)]
                banks = {bank(line, k) if by_row else bank(k, line) for k in ks}
                assert len(banks) == 4

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ivf_model as model
import make_cases

INT16_MAX = 32767
INT16_MIN = -32768
INT32_MAX = 0x7FFFFFFF
INT32_MIN = -0x80000000


def unit_vector(position, value, length=model.DIMENSIONS):
    vector = [0] * length
    vector[position] = value
    return vector


# COARSE DISTANCE

def test_distance_small_example():
    query = [1, -2, 3] + [0] * 125
    centroid = [4, 5, -6] + [0] * 125
    assert model.dot(query, centroid) == 4 - 10 - 18
    assert model.coarse_distance(77, query, centroid) == 77 + 48


def test_distance_saturates_high():
    assert model.coarse_distance(0x7FFFFFFF, unit_vector(0, 1), unit_vector(0, -1)) == INT32_MAX
    assert model.coarse_distance(0xFFFFFFFF, [0] * 128, [0] * 128) == INT32_MAX
    assert model.coarse_distance(0x7FFFFFFF, [0] * 128, [0] * 128) == INT32_MAX
    assert model.coarse_distance(0x80000000, unit_vector(5, 1), unit_vector(5, 1)) == INT32_MAX - 1


def test_distance_saturates_low():
    assert model.saturate(-(1 << 33), 32) == INT32_MIN
    assert model.saturate(INT32_MIN - 1, 32) == INT32_MIN
    assert model.saturate(INT32_MIN, 32) == INT32_MIN
    assert model.saturate((1 << 33) - 1, 32) == INT32_MAX


def test_distance_lowest_reachable():
    # With an unsigned norm d never falls below -2^22, so the low saturation is never taken by real inputs.
    assert model.coarse_distance(0, [-128] * 128, [-128] * 128) == -(1 << 22)
    assert model.coarse_distance(0, [127] * 128, [127] * 128) == -2 * 128 * 127 * 127


# RANKING

def test_tie_in_distance_orders_by_list():
    distances = [100] * 20
    distances[7] = 5
    distances[3] = 5
    distances[12] = -1
    expected = [(12, -1), (3, 5), (7, 5)] + [(number, 100) for number in (0, 1, 2, 4, 5, 6, 8, 9, 10, 11, 13, 14, 15)]
    assert model.order(distances) == expected


def test_tie_from_different_centroids():
    query = [1] * 128
    norms = [50] * 8
    centroids = [[0] * 128 for _ in range(8)]
    norms[2] = 10
    centroids[2][0] = 2
    norms[5] = 8
    centroids[5][127] = 1
    distances = [model.coarse_distance(norms[l], query, centroids[l]) for l in range(8)]
    assert distances[2] == distances[5] == 6
    assert model.order(distances, 3) == [(2, 6), (5, 6), (0, 50)]


def test_full_norm_ranks_last():
    rng = random.Random(7)
    query = [rng.randint(-128, 127) for _ in range(128)]
    centroids = [[rng.randint(-128, 127) for _ in range(128)] for _ in range(model.LISTS)]
    norms = [sum(value * value for value in centroid) for centroid in centroids]
    norms[0] = 0xFFFFFFFF
    distances = [model.coarse_distance(norms[l], query, centroids[l]) for l in range(model.LISTS)]
    ranked = model.order(distances, model.LISTS)
    assert ranked[-1] == (0, INT32_MAX)
    assert 0 not in [number for number, _ in model.order(distances)]

    norms[1] = 0xFFFFFFFF
    distances[1] = model.coarse_distance(norms[1], query, centroids[1])
    assert [number for number, _ in model.order(distances, model.LISTS)[-2:]] == [0, 1]


# QUERY TERMS AND TABLES

def test_query_term_small_example():
    query = [0] * 8 + [1, 2, 3, 4] + [0] * 116
    assert model.query_term(query, [5, 6, 7, 8], 2) == -2 * (5 + 12 + 21 + 32)
    assert model.query_term(query, [5, 6, 7, 8], 1) == 0


def test_query_term_saturates_both_ways():
    query = [-128] * 128
    assert model.query_term(query, [-128] * 4, 0) == INT16_MIN
    assert model.query_term(query, [127] * 4, 31) == INT16_MAX
    assert model.query_term([127] * 128, [-128] * 4, 3) == INT16_MAX
    assert model.query_term([127] * 128, [127] * 4, 3) == INT16_MIN
    assert model.query_term(query, [32, 32, 32, 31], 0) == 32512


def test_sat16_edges():
    assert [model.sat16(value) for value in (32766, 32767, 32768, -32767, -32768, -32769)] == \
        [32766, 32767, 32767, -32767, -32768, -32768]


def test_table_entries_saturate_both_ways():
    crosses = [INT16_MAX, INT16_MIN, 100, 32000, -32000, 0]
    terms = [1, -1, -300, 767, -768, INT16_MIN]
    assert model.table_entries(crosses, terms) == [INT16_MAX, INT16_MIN, -200, INT16_MAX, INT16_MIN, INT16_MIN]


def test_lane_sums_saturate_both_ways():
    crosses = [INT16_MAX, INT16_MIN] + [5] * 30
    terms = [2, -2] + [-7] * 30
    word = model.lane_sums(model.pack(crosses, 16), model.pack(terms, 16))
    assert model.unpack(word, 16, 32) == [INT16_MAX, INT16_MIN] + [-2] * 30


def test_table_beat_layout():
    entries = [e - 256 for e in range(model.ENTRIES)]
    beats = model.entries_to_beats(entries)
    assert len(beats) == 16
    assert beats[0] & 0xFFFF == 0xFF00
    assert (beats[1] >> 16) & 0xFFFF == 0xFF21
    assert (beats[15] >> (16 * 31)) & 0xFFFF == 0x00FF
    assert model.beats_to_entries(beats) == entries


def test_query_beat_layout():
    query = [(i % 200) - 100 for i in range(128)]
    beats = model.query_beats(query)
    assert (beats[1] >> 8) & 0xFF == (33 - 100) & 0xFF
    assert model.query_from_beats(beats) == query


# INDEX ADDRESS MAP

def test_centroid_address_map():
    assert model.centroid_address(37, 2) == 0x0096
    memories = model.Memories()
    data = int.from_bytes(bytes(range(32)), "little")
    memories.load(0x0096, data)
    assert memories.centroid[1][44] == int.from_bytes(bytes(range(16)), "little")
    assert memories.centroid[1][45] == int.from_bytes(bytes(range(16, 32)), "little")

    # address bits 13 to 9 are ignored
    other = model.Memories()
    other.load(0x3E96, data)
    assert other.centroid == memories.centroid


def test_norm_address_map():
    assert model.norm_address(3) == 0x4003
    memories = model.Memories()
    memories.load(0x4003, model.pack([0x11111111 * i for i in range(8)], 32))
    assert memories.norm[24:32] == [0x11111111 * i for i in range(8)]
    assert memories.norm_of(26) == 0x22222222


def test_codebook_address_map():
    assert model.codebook_address(7, 1) == 0x800F
    memories = model.Memories()
    codewords = [[n, -n, 2 * n, -2 * n] for n in range(8)]
    data = 0
    for n, codeword in enumerate(codewords):
        data |= model.pack(codeword, 8) << (32 * n)
    memories.load(0x800F, data)
    assert memories.codebook[60] == model.pack([0, 0, 0, 0, 1, -1, 2, -2], 8)
    assert memories.codebook[63] == model.pack([6, -6, 12, -12, 7, -7, 14, -14], 8)
    memories.codebook = [memories.codebook[word] or 0 for word in range(256)]
    assert memories.codebook_of()[7][13] == [5, -5, 10, -10]


def test_cross_address_map():
    assert model.cross_address(69, 3, 1) == 0xC8A7
    memories = model.Memories()
    low = model.pack(list(range(16)), 16)
    high = model.pack(list(range(-16, 0)), 16)
    assert memories.load(0xC8A6, low) == []
    writes = memories.load(0xC8A7, high)
    assert writes == [(0b0100, model.WRITE_CROSS, 0x053, (high << 256) | low)]
    assert memories.cross[2][0][83] == (high << 256) | low

    # list 127 lands in group 1 of bank 3
    memories.load(model.cross_address(127, 9, 0), low)
    writes = memories.load(model.cross_address(127, 9, 1), high)
    assert writes[0][:3] == (0b1000, model.WRITE_CROSS, 0x1F9)
    assert memories.cross[3][1][249] == (high << 256) | low


def test_cross_half_one_uses_last_held_half():
    memories = model.Memories()
    memories.load(model.cross_address(10, 0, 0), 0xAAAA)
    memories.load(model.cross_address(11, 4, 0), 0xBBBB)
    memories.load(model.cross_address(20, 1, 1), 0xCCCC)
    assert memories.cross[0][1][16 * 4 + 1] == (0xCCCC << 256) | 0xBBBB
    assert memories.cross[0][0][16 * 10] is None


def test_index_round_trip():
    rng = random.Random(3)
    centroids, norms, codebook = make_cases.random_index(rng, 128)
    norms[5] = 0xFFFFFFFF
    cross_terms = {number: [rng.randint(INT16_MIN, INT16_MAX) for _ in range(512)] for number in (0, 31, 32, 77, 127)}
    beats = model.index_beats(centroids, norms, codebook, cross_terms)
    assert len(beats) == 512 + 16 + 64 + 32 * len(cross_terms)

    engine = model.Engine()
    engine.load_index(beats)
    memories = engine.memories
    assert [memories.centroid_of(l) for l in range(model.LISTS)] == centroids
    assert [memories.norm_of(l) for l in range(model.LISTS)] == norms
    assert memories.codebook_of() == codebook
    for number, row in cross_terms.items():
        assert memories.cross_of(number) == row
    assert len(engine.write_bus) == 16 * len(cross_terms)


def test_engine_matches_arithmetic():
    rng = random.Random(11)
    centroids, norms, codebook = make_cases.random_index(rng, 128)
    query = [rng.randint(-128, 127) for _ in range(128)]
    distances = [model.coarse_distance(norms[l], query, centroids[l]) for l in range(model.LISTS)]
    expected = model.order(distances)
    cross_terms = {number: [rng.randint(INT16_MIN, INT16_MAX) for _ in range(512)] for number, _ in expected}

    engine = model.Engine()
    engine.load_index(model.index_beats(centroids, norms, codebook, cross_terms))
    for _ in range(2):
        requests = engine.run_query(model.query_beats(query), 0x5A)
    terms = model.query_terms(query, codebook)
    assert [(request["list"], request["dist"]) for request in requests] == expected
    for request in requests:
        assert request["slot"] == 1
        assert request["tag"] == 0x5A
        assert request["bank"] == request["list"] // 32
        assert model.beats_to_entries(request["table"]) == model.table_entries(cross_terms[request["list"]], terms)


# SCHEDULER

def test_latency_without_contention():
    for bank in range(4):
        issued = model.schedule([bank])[0]
        assert (issued["handshake"], issued["first_beat"], issued["last_beat"]) == (1, 10, 25)
    issued = model.schedule([3], lanes=16)[0]
    assert (issued["first_beat"] - issued["handshake"], issued["last_beat"] - issued["first_beat"]) == (10, 30)


def test_lowest_free_port_and_port_release():
    issued = model.schedule([0, 1, 2, 3, 1])
    assert [entry["port"] for entry in issued] == [0, 1, 2, 3, 0]
    assert [entry["handshake"] for entry in issued] == [1, 3, 5, 7, 27]
    assert issued[0]["last_beat"] == 25
    assert issued[4]["first_beat"] == 36


def test_strict_queue_order_and_back_to_back_tables():
    issued = model.schedule([0, 0, 0, 1])
    assert [entry["handshake"] for entry in issued] == [1, 6, 22, 24]
    assert [entry["port"] for entry in issued] == [0, 1, 2, 3]
    assert issued[1]["first_beat"] == issued[0]["last_beat"] + 1
    assert issued[2]["first_beat"] == issued[1]["last_beat"] + 1


def test_lf_ready_delays_handshake():
    issued = model.schedule([2, 2], lf_ready=lambda cycle: cycle >= 40)
    assert issued[0]["handshake"] == 40
    assert issued[0]["first_beat"] == 49
    assert issued[1]["handshake"] == 45
    assert issued[1]["first_beat"] == issued[0]["last_beat"] + 1


# COMMITTED CASES

def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def load_case(name):
    directory = make_cases.CASES_DIRECTORY / name
    return {file_name[:-4]: read_words(directory / file_name)
            for file_name in ("meta.hex", "index.hex", "query.hex", "result.hex", "table.hex")}


@pytest.mark.parametrize("name", make_cases.CASE_NAMES)
def test_case_files_match_generator(name):
    for file_name, text in make_cases.generate(name).items():
        assert (make_cases.CASES_DIRECTORY / name / file_name).read_text() == text, file_name


@pytest.mark.parametrize("name", make_cases.CASE_NAMES)
def test_case_sizes(name):
    case = load_case(name)
    meta = case["meta"]
    assert meta == [len(case["index"]), len(case["query"]) // 4, len(case["result"]), len(case["table"]), 9, 0, 0, 0]
    assert meta[2] == 16 * meta[1]
    assert meta[3] == 16 * meta[2]

    # every result list has all of its cross terms
    addresses = {word >> 256 for word in case["index"]}
    for word in case["result"]:
        number = word >> 40
        assert all(model.cross_address(number, w, half) in addresses for w in range(16) for half in range(2))


def results_by_query(case):
    results = [(word >> 40, (word >> 32) & 0xFF, model.to_signed(word, 32)) for word in case["result"]]
    return [results[16 * q:16 * (q + 1)] for q in range(len(results) // 16)]


def test_latency_case_reaches_every_bank():
    for results in results_by_query(load_case("latency")):
        assert {number >> 5 for number, _, _ in results} == {0, 1, 2, 3}


def test_everyport_case_rotates_banks():
    results = results_by_query(load_case("everyport"))[0]
    assert [number >> 5 for number, _, _ in results] == [(run + position) % 4 for run in range(4) for position in range(4)]
    assert len({number for number, _, _ in results}) == 16


def test_onebank_case_stays_in_bank_zero():
    for results in results_by_query(load_case("onebank")):
        assert {number >> 5 for number, _, _ in results} == {0}


def test_onebank_case_ties_every_result():
    results = results_by_query(load_case("onebank"))[-1]
    assert {distance for _, _, distance in results} == {-(1 << 21)}
    assert [number for number, _, _ in results] == list(make_cases.TIED_LISTS)[:16]


def test_saturation_case_reaches_limits():
    case = load_case("saturation")
    queries = results_by_query(case)
    distances = [distance for results in queries for _, _, distance in results]
    assert INT32_MAX in distances
    assert -(1 << 22) in distances

    # ties in d between lists of different banks
    ties = set()
    for results in queries:
        for (first, _, d_first), (second, _, d_second) in zip(results, results[1:]):
            if d_first == d_second:
                assert first < second
                ties.add((first >> 5) != (second >> 5))
    assert ties == {True, False}

    # terms, from the query and codebook beats of the case
    memories = model.Memories()
    for word in case["index"]:
        memories.load(word >> 256, word & ((1 << 256) - 1))
    codebook = memories.codebook_of()
    query_words = case["query"]
    raw_terms = []
    raw_sums = []
    for q, results in enumerate(queries):
        query = model.query_from_beats([word & ((1 << 256) - 1) for word in query_words[4 * q:4 * q + 4]])
        terms = model.query_terms(query, codebook)
        for m in range(model.SUBSPACES):
            for codeword in codebook[m]:
                raw_terms.append(-2 * sum(query[4 * m + i] * codeword[i] for i in range(4)))
        for number, _, _ in results:
            raw_sums.extend(x + t for x, t in zip(memories.cross_of(number), terms))
    assert min(raw_terms) < INT16_MIN and max(raw_terms) > INT16_MAX

    # tables hit both limits, from sums beyond them and exactly on them
    entries = model.beats_to_entries(case["table"])
    assert entries == [model.sat16(value) for value in raw_sums]
    assert min(raw_sums) < INT16_MIN and max(raw_sums) > INT16_MAX
    assert INT16_MIN in raw_sums and INT16_MAX in raw_sums

# Writes the test cases in tests/cases from fixed seeds, and they are committed together with this generator.
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ivf_model as model

CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ["workload", "latency", "onebank", "saturation", "small", "everyport"]
FAR_OFFSET = 0x01000000       # ranks every list outside bank 0 behind all of bank 0
SATURATED_NORMS = [0xFFFFFFFF, 0x80400000, 0xC0000000, 0xFFFFFFFE]
TIED_LISTS = range(8, 28)      # bank 0 lists that share one centroid and norm in the onebank case
NEAR_BASE = 1 << 22           # above any 2 q.c, so every norm of the everyport case is positive
NEAR_STEP = 1000


# RANDOM DATA

def int8_vector(rng, count, low=-128, high=127):
    return [rng.randint(low, high) for _ in range(count)]


def squared_norm(vector):
    return sum(value * value for value in vector)


def random_index(rng, codebook_range=48):
    centroids = [int8_vector(rng, model.DIMENSIONS) for _ in range(model.LISTS)]
    norms = [squared_norm(centroid) for centroid in centroids]
    codebook = [[int8_vector(rng, model.SUBSPACE_DIMENSIONS, -codebook_range, codebook_range - 1)
                 for _ in range(model.CODEWORDS)] for _ in range(model.SUBSPACES)]
    return centroids, norms, codebook


def residual_cross_row(centroid, codebook):
    row = []
    for m in range(model.SUBSPACES):
        part = centroid[model.SUBSPACE_DIMENSIONS * m:model.SUBSPACE_DIMENSIONS * (m + 1)]
        for codeword in codebook[m]:
            row.append(model.sat16(squared_norm(codeword) + 2 * model.dot(part, codeword)))
    return row


def random_queries(rng, count):
    tags = rng.sample(range(256), count)
    return [(tag, int8_vector(rng, model.DIMENSIONS)) for tag in tags]


# CASES

def case_random(seed, query_count):
    rng = random.Random(seed)
    centroids, norms, codebook = random_index(rng)
    queries = random_queries(rng, query_count)
    return centroids, norms, codebook, queries, lambda number: residual_cross_row(centroids[number], codebook)


def result_lists(centroids, norms, queries):
    lists = set()
    for _, query in queries:
        distances = [model.coarse_distance(norms[l], query, centroids[l]) for l in range(model.LISTS)]
        lists.update(number for number, _ in model.order(distances))
    return lists


def case_latency(seed):
    # Every query must reach all four banks, so seeds are tried in turn from the fixed one.
    while True:
        centroids, norms, codebook, queries, cross_row = case_random(seed, 4)
        covered = True
        for tag, query in queries:
            distances = [model.coarse_distance(norms[l], query, centroids[l]) for l in range(model.LISTS)]
            banks = {number >> 5 for number, _ in model.order(distances)}
            covered = covered and len(banks) == model.BANKS
        if covered:
            return centroids, norms, codebook, queries, cross_row
        seed += 1


def case_onebank(seed):
    centroids, norms, codebook, queries, cross_row = case_random(seed, 3)
    norms = [norm + (FAR_OFFSET if number >= model.LISTS_PER_BANK else 0) for number, norm in enumerate(norms)]

    # Twenty lists share one centroid and norm, so they tie for every query. The third query is that
    # centroid, so its 16 results tie at d = -2^21, and every insertion after the sixteenth meets an
    # equal distance in every entry of the ranking.
    tied = [-128] * model.DIMENSIONS
    for number in TIED_LISTS:
        centroids[number] = list(tied)
        norms[number] = squared_norm(tied)
    queries[2] = (queries[2][0], list(tied))

    def tied_cross_row(number):
        if number not in TIED_LISTS:
            return cross_row(number)
        rows = random.Random(seed * 1000 + number)
        return [rows.randint(-32768, 32767) for _ in range(model.ENTRIES)]

    return centroids, norms, codebook, queries, tied_cross_row


def case_saturation(seed):
    rng = random.Random(seed)
    dimensions = model.DIMENSIONS

    # far lists saturate d at the top end
    centroids = [int8_vector(rng, dimensions) for _ in range(model.LISTS)]
    norms = [SATURATED_NORMS[number % len(SATURATED_NORMS)] for number in range(model.LISTS)]

    # near lists, with the lowest reachable d and ties across banks
    centroids[9] = [-128] * dimensions
    norms[9] = 0
    centroids[100] = [127] * dimensions
    norms[100] = 0
    centroids[81] = list(centroids[17])
    for number in (17, 81):
        norms[number] = squared_norm(centroids[number])
    centroids[65] = list(reversed(centroids[33]))
    for number in (33, 65):
        norms[number] = squared_norm(centroids[number])
    for number in (5, 30, 60, 77, 94, 110):
        norms[number] = squared_norm(centroids[number])

    # wraps negative without the 34-bit sum
    centroids[46] = [1] + [0] * (dimensions - 1)
    norms[46] = 0x7FFFFFFF

    # extreme codewords 0 and 1, unit codeword 2
    codebook = []
    for m in range(model.SUBSPACES):
        codewords = [[-128] * 4, [127] * 4, [1] * 4]
        codewords += [int8_vector(rng, 4) for _ in range(model.CODEWORDS - 3)]
        codebook.append(codewords)

    queries = random_queries(rng, 3)
    queries[0] = (queries[0][0], [-128] * dimensions)
    queries[1] = (queries[1][0], [127] * dimensions)

    # Codewords 0 to 2 get cross terms at or next to the INT16 limits, so every table hits both limits
    # and some sums land exactly on them.
    edges = [32767, -32768, 31743, -31752]

    def cross_row(number):
        rows = random.Random(seed * 1000 + number)
        row = []
        for m in range(model.SUBSPACES):
            for j in range(model.CODEWORDS):
                row.append(edges[m % 4] if j < 3 else rows.randint(-32768, 32767))
        return row

    return centroids, norms, codebook, queries, cross_row


def case_everyport(seed):
    # The 16 results come as four runs of four banks, each run one bank on from the last. Tables requested
    # back to back then take ports 0 to 3 in turn, so every bank meets every port.
    centroids, norms, codebook, queries, cross_row = case_random(seed, 1)
    query = queries[0][1]
    ranked = [32 * ((run + position) % model.BANKS) + 8 * run + position
              for run in range(model.PORTS) for position in range(model.PORTS)]
    rng = random.Random(seed + 1)
    for number in range(model.LISTS):
        if number in ranked:
            distance = NEAR_BASE + NEAR_STEP * ranked.index(number)
        else:
            distance = NEAR_BASE + NEAR_STEP * (model.RESULTS + 1) + rng.randint(0, 1 << 20)
        norms[number] = distance + 2 * model.dot(query, centroids[number])
    return centroids, norms, codebook, queries, cross_row


def case_data(name):
    if name == "workload":
        return case_random(1101, 8)
    if name == "latency":
        return case_latency(2201)
    if name == "onebank":
        return case_onebank(3301)
    if name == "saturation":
        return case_saturation(4401)
    if name == "everyport":
        return case_everyport(6601)
    return case_random(5501, 2)


# FILES

def hex_lines(values, bits):
    digits = (bits + 3) // 4
    return "".join(f"{value:0{digits}x}\n" for value in values)


def generate(name):
    centroids, norms, codebook, queries, cross_row = case_data(name)
    cross_terms = {number: cross_row(number) for number in result_lists(centroids, norms, queries)}
    beats = model.index_beats(centroids, norms, codebook, cross_terms)

    engine = model.Engine()
    engine.load_index(beats)
    query_words = []
    result_words = []
    table_words = []
    for tag, query in queries:
        beats_of_query = model.query_beats(query)
        query_words.extend((tag << 256) | beat for beat in beats_of_query)
        for request in engine.run_query(beats_of_query, tag):
            result_words.append((request["list"] << 40) | (tag << 32) | model.to_unsigned(request["dist"], 32))
            table_words.extend(request["table"])

    meta = [len(beats), len(queries), len(result_words), len(table_words), model.first_beat_latency(32), 0, 0, 0]
    return {
        "meta.hex": hex_lines(meta, 32),
        "index.hex": hex_lines([(address << 256) | data for address, data in beats], 272),
        "query.hex": hex_lines(query_words, 264),
        "result.hex": hex_lines(result_words, 48),
        "table.hex": hex_lines(table_words, 512),
    }


def main():
    for name in CASE_NAMES:
        directory = CASES_DIRECTORY / name
        directory.mkdir(parents=True, exist_ok=True)
        files = generate(name)
        for file_name, text in files.items():
            (directory / file_name).write_text(text)
        print(name, " ".join(f"{file_name} {text.count(chr(10))}" for file_name, text in files.items()))


if __name__ == "__main__":
    main()

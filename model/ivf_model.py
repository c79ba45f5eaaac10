DIMENSIONS = 128
LISTS = 128
BANKS = 4
LISTS_PER_BANK = 32
PORTS = 4
SUBSPACES = 32
CODEWORDS = 16
SUBSPACE_DIMENSIONS = 4
ENTRIES = SUBSPACES * CODEWORDS
TABLE_BEATS = 16
ENTRIES_PER_BEAT = 32
RESULTS = 16
QUERY_BEATS = 4
SLOTS = 4

REGION_CENTROID = 0
REGION_NORM = 1
REGION_CODEBOOK = 2
REGION_CROSS = 3

WRITE_CROSS = 0
WRITE_TERM = 1


# WORD HELPERS

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << bits)
    return value & ((1 << bits) - 1)


def pack(values, width):
    word = 0
    for position, value in enumerate(values):
        word |= to_unsigned(value, width) << (width * position)
    return word


def unpack(word, width, count, signed=True):
    mask = (1 << width) - 1
    fields = [(word >> (width * position)) & mask for position in range(count)]
    if signed:
        fields = [to_signed(field, width) for field in fields]
    return fields


# ARITHMETIC

def dot(query, centroid):
    return sum(q * c for q, c in zip(query, centroid))


def coarse_distance(norm, query, centroid):
    assert 0 <= norm < (1 << 32)
    wide = norm - 2 * dot(query, centroid)
    assert -(1 << 33) <= wide < (1 << 33)
    return saturate(wide, 32)


def order(distances, count=RESULTS):
    ranked = sorted(range(len(distances)), key=lambda number: (distances[number], number))
    return [(number, distances[number]) for number in ranked[:count]]


def query_term(query, codeword, subspace):
    base = SUBSPACE_DIMENSIONS * subspace
    total = sum(query[base + i] * codeword[i] for i in range(SUBSPACE_DIMENSIONS))
    return sat16(-2 * total)


def query_terms(query, codebook):
    return [query_term(query, codebook[m][j], m) for m in range(SUBSPACES) for j in range(CODEWORDS)]


def table_entries(cross_row, terms):
    return [sat16(x + q) for x, q in zip(cross_row, terms)]


def entries_to_beats(entries):
    return [pack(entries[ENTRIES_PER_BEAT * w:ENTRIES_PER_BEAT * (w + 1)], 16) for w in range(TABLE_BEATS)]


def beats_to_entries(beats):
    entries = []
    for beat in beats:
        entries.extend(unpack(beat, 16, ENTRIES_PER_BEAT))
    return entries


# QUERY BEATS

def query_beats(query):
    return [pack(query[32 * k:32 * (k + 1)], 8) for k in range(QUERY_BEATS)]


def query_from_beats(beats):
    query = []
    for beat in beats:
        query.extend(unpack(beat, 8, 32))
    return query


# INDEX ADDRESSES

def centroid_address(number, beat):
    return (REGION_CENTROID << 14) | (number << 2) | beat


def norm_address(group):
    return (REGION_NORM << 14) | group


def codebook_address(subspace, half):
    return (REGION_CODEBOOK << 14) | (subspace << 1) | half


def cross_address(number, beat, half):
    return (REGION_CROSS << 14) | (number << 5) | (beat << 1) | half


def index_beats(centroids, norms, codebook, cross_terms):
    beats = []

    # centroids
    for number in range(LISTS):
        for k in range(QUERY_BEATS):
            beats.append((centroid_address(number, k), pack(centroids[number][32 * k:32 * (k + 1)], 8)))

    # norms
    for group in range(LISTS // 8):
        beats.append((norm_address(group), pack(norms[8 * group:8 * (group + 1)], 32)))

    # codebook
    for m in range(SUBSPACES):
        for half in range(2):
            data = 0
            for n in range(8):
                data |= pack(codebook[m][8 * half + n], 8) << (32 * n)
            beats.append((codebook_address(m, half), data))

    # cross terms, half 0 ahead of half 1
    for number in sorted(cross_terms):
        row = cross_terms[number]
        for w in range(TABLE_BEATS):
            for half in range(2):
                first = ENTRIES_PER_BEAT * w + 16 * half
                beats.append((cross_address(number, w, half), pack(row[first:first + 16], 16)))
    return beats


# MEMORY IMAGES

class Memories:

    def __init__(self):
        self.centroid = [[None] * 256 for _ in range(4)]                           # 128-bit words
        self.norm = [None] * 256                                                   # 32-bit words
        self.codebook = [None] * 256                                               # 64-bit words
        self.cross = [[[None] * 256 for _ in range(2)] for _ in range(BANKS)]      # 512-bit ganged words
        self.term = [[None] * 64 for _ in range(BANKS)]                            # 512-bit ganged words
        self.held = None

    def load(self, address, data):
        region = (address >> 14) & 3
        writes = []

        if region == REGION_CENTROID:
            number = (address >> 2) & 0x7F
            k = address & 3
            macro = number >> 5
            for c in range(2):
                word = 8 * (number & 31) + 2 * k + c
                self.centroid[macro][word] = (data >> (128 * c)) & ((1 << 128) - 1)

        elif region == REGION_NORM:
            group = address & 0xF
            for i in range(8):
                self.norm[8 * group + i] = (data >> (32 * i)) & 0xFFFFFFFF

        elif region == REGION_CODEBOOK:
            m = (address >> 1) & 0x1F
            half = address & 1
            for pair in range(4):
                self.codebook[8 * m + 4 * half + pair] = (data >> (64 * pair)) & ((1 << 64) - 1)

        else:
            # A half-1 beat pairs with whatever half-0 data was held last, whatever that beat's address was.
            number = (address >> 5) & 0x7F
            w = (address >> 1) & 0xF
            if address & 1 == 0:
                self.held = data
            else:
                assert self.held is not None, "half-1 cross-term beat with no half 0 before it"
                bank = number >> 5
                local = number & 31
                word = (data << 256) | self.held
                writes.append((1 << bank, WRITE_CROSS, (local << 4) | w, word))
                self.bank_write(bank, WRITE_CROSS, (local << 4) | w, word)
        return writes

    def bank_write(self, bank, kind, address, data):
        if kind == WRITE_CROSS:
            group = (address >> 8) & 1
            self.cross[bank][group][address & 0xFF] = data
        else:
            self.term[bank][address & 0x3F] = data

    def write_terms(self, slot, terms):
        writes = []
        beats = entries_to_beats(terms)
        for w, beat in enumerate(beats):
            address = (slot << 4) | w
            writes.append(((1 << BANKS) - 1, WRITE_TERM, address, beat))
            for bank in range(BANKS):
                self.bank_write(bank, WRITE_TERM, address, beat)
        return writes

    # views in engine terms

    def centroid_of(self, number):
        macro = number >> 5
        values = []
        for c in range(8):
            values.extend(unpack(self.centroid[macro][8 * (number & 31) + c], 8, 16))
        return values

    def norm_of(self, number):
        return self.norm[number]

    def codebook_of(self):
        codebook = []
        for m in range(SUBSPACES):
            codewords = []
            for j in range(CODEWORDS):
                word = self.codebook[8 * m + j // 2] >> (32 * (j % 2))
                codewords.append(unpack(word, 8, SUBSPACE_DIMENSIONS))
            codebook.append(codewords)
        return codebook

    def cross_word(self, number, w):
        bank = number >> 5
        local = number & 31
        return self.cross[bank][local >> 4][16 * (local & 15) + w]

    def cross_of(self, number):
        return beats_to_entries([self.cross_word(number, w) for w in range(TABLE_BEATS)])


# BANK LANES

def lane_sums(cross_word, term_word):
    crosses = unpack(cross_word, 16, ENTRIES_PER_BEAT)
    terms = unpack(term_word, 16, ENTRIES_PER_BEAT)
    return pack([sat16(x + q) for x, q in zip(crosses, terms)], 16)


def bank_table(memories, number, slot):
    bank = number >> 5
    words = []
    for w in range(TABLE_BEATS):
        words.append(lane_sums(memories.cross_word(number, w), memories.term[bank][16 * slot + w]))
    return words


# ENGINE

class Engine:

    def __init__(self):
        self.memories = Memories()
        self.query_count = 0
        self.write_bus = []

    def load_index(self, beats):
        for address, data in beats:
            self.write_bus.extend(self.memories.load(address, data))

    def distances(self, query):
        memories = self.memories
        return [coarse_distance(memories.norm_of(number), query, memories.centroid_of(number)) for number in range(LISTS)]

    def run_query(self, beats, tag):
        query = query_from_beats(beats)
        slot = self.query_count % SLOTS
        self.query_count += 1

        terms = query_terms(query, self.memories.codebook_of())
        self.write_bus.extend(self.memories.write_terms(slot, terms))

        requests = []
        for number, distance in order(self.distances(query)):
            requests.append({
                "list": number,
                "dist": distance,
                "tag": tag,
                "slot": slot,
                "bank": number >> 5,
                "table": bank_table(self.memories, number, slot),
            })
        return requests


# SCHEDULER

def first_beat_latency(lanes=32):
    return 9 if lanes == 32 else 10


def schedule(banks, lanes=32, arrivals=None, lf_ready=None, bank_free_lag=1, port_free_lag=1, limit=1000000):
    # The lags count from cmd_taken and from the accepted last beat to the cycle in which the scheduler sees
    # the bank or port free again. Their values are the model's choice, so port numbers under load depend on them.
    # The lf register loads only in a cycle that begins with it empty, so handshakes are at least two cycles apart.
    count = len(banks)
    arrivals = arrivals or [0] * count
    lf_ready = lf_ready or (lambda cycle: True)
    step = 1 if lanes == 32 else 2
    never = float("inf")

    bank_free = [0] * BANKS
    bank_read_free = [0] * BANKS
    port_free = [0] * PORTS
    register = None
    head = 0
    issued = []

    for cycle in range(limit):
        if len(issued) == count:
            break
        was_empty = register is None

        # lf handshake and bank command
        if register is not None and lf_ready(cycle):
            position, port = register
            bank = banks[position]
            start = max(cycle + 3, bank_read_free[bank])
            bank_read_free[bank] = start + TABLE_BEATS * step
            bank_free[bank] = start + bank_free_lag
            first = cycle + first_beat_latency(lanes) + (start - cycle - 3)
            last = first + (TABLE_BEATS - 1) * step
            port_free[port] = last + port_free_lag
            issued.append({"handshake": cycle, "bank": bank, "port": port, "read_start": start,
                           "first_beat": first, "last_beat": last})
            register = None

        # head of queue, strict order
        if was_empty and head < count and arrivals[head] <= cycle:
            bank = banks[head]
            free_ports = [port for port in range(PORTS) if port_free[port] <= cycle]
            if bank_free[bank] <= cycle and free_ports:
                port = min(free_ports)
                port_free[port] = never
                bank_free[bank] = never
                register = (head, port)
                head += 1

    assert len(issued) == count
    return issued

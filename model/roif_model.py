"""Reference model of the Leafhopper-ROIF filler: the records that two hit
streams, a descriptor sequence and a pattern table give, independent of timing.
"""

import os

BANKS = 8
BANK_DEPTH = 256
ROADS_DEFAULT = 64

STATUS_CLIPPED = 1
STATUS_EMPTY = 2
STATUS_STALE = 4
STATUS_OVERFLOW = 8

# Metal revision: STATUS bits 31:24, 0x02 on release 1.8's layers. A metal-only change sets a
# bit by moving its connection between a tie-low cell and the tie-high beside it.
REVISION = 0x02

COUNTER_NAMES = (
    "EVENTS",
    "DESCRIPTORS",
    "RECORDS",
    "DROPPED_HITS",
    "PROTOCOL_ERRORS",
    "MARKER_MISMATCHES",
    "STALE_DESCRIPTORS",
    "DISCARDED_WORDS",
    "CLIPPED_RECORDS",
)


# Formats

def is_marker(word):
    return (word >> 31) & 1 == 1


def marker_number(word):
    return word & 0xFF


def hit_bank(word):
    return (word >> 28) & 0x7


def hit_layer(word):
    return (word >> 25) & 0x7


def hit_coarse(word):
    return (word >> 20) & 0x1F


def hit_z(word):
    return (word >> 8) & 0xFFF


def make_hit(bank, layer, coarse, z, fine=0):
    return (bank << 28) | (layer << 25) | (coarse << 20) | (z << 8) | fine


def make_marker(number):
    return (1 << 31) | (number & 0xFF)


def table_address(layer, coarse):
    return (layer << 5) | coarse


class Descriptor:
    def __init__(self, value):
        self.value = value
        self.event = (value >> 40) & 0xFF
        self.roi = (value >> 32) & 0xFF
        self.last = (value >> 31) & 1 == 1
        self.bank = (value >> 28) & 0x7
        self.start = (value >> 20) & 0xFF
        self.count = (value >> 12) & 0xFF
        offset = (value >> 2) & 0x3FF
        self.offset = offset - 0x400 if offset & 0x200 else offset
        self.spare = value & 0x3

    def __repr__(self):
        return "Descriptor(%012x)" % self.value


def make_descriptor(event, roi, last, bank, start, count, offset=0, spare=0):
    return ((event & 0xFF) << 40) | ((roi & 0xFF) << 32) | (int(last) << 31) \
        | (bank << 28) | (start << 20) | (count << 12) \
        | ((offset & 0x3FF) << 2) | spare


def make_entry(first, last, z_low, z_high, valid=True, reserved=0):
    return (reserved << 39) | (int(valid) << 38) | (first << 31) \
        | (last << 24) | (z_low << 12) | z_high


def older(m, n):
    """Marker or event number m is older than n (modulo 256)."""
    return 1 <= (n - m) % 256 <= 128


# Hit writer

class Event:
    """One event as the writer leaves it when both markers are taken."""

    def __init__(self):
        self.banks = [[] for _ in range(BANKS)]
        self.overflow = [False] * BANKS
        self.dropped_hits = 0
        self.number = None

    def store(self, word):
        bank = hit_bank(word)
        if len(self.banks[bank]) == BANK_DEPTH:
            self.overflow[bank] = True
            self.dropped_hits += 1
        else:
            self.banks[bank].append(word)


def position_order(hits_a, hits_b):
    """The writer's order of one event's hits: A1, B1, A2, B2 and so on."""
    order = []
    for i in range(max(len(hits_a), len(hits_b))):
        if i < len(hits_a):
            order.append(hits_a[i])
        if i < len(hits_b):
            order.append(hits_b[i])
    return order


class Writer:
    """Walks the two streams one event at a time, as far as the words go."""

    def __init__(self, stream_a, stream_b):
        self.streams = (list(stream_a), list(stream_b))
        self.position = [0, 0]
        self.aligned = False
        self.held = [None, None]
        self.discarded_words = 0
        self.dropped_hits = 0
        self.marker_mismatches = 0

    def _read_event_part(self, s):
        """Hits of stream s up to its next marker, or None at the end."""
        words = self.streams[s]
        hits = []
        i = self.position[s]
        while i < len(words):
            if is_marker(words[i]):
                self.position[s] = i + 1
                return hits, marker_number(words[i])
            hits.append(words[i])
            i += 1
        return None

    def _align(self):
        while True:
            for s in (0, 1):
                if self.held[s] is None:
                    part = self._read_event_part(s)
                    if part is None:
                        return False
                    hits, number = part
                    self.discarded_words += len(hits)
                    self.held[s] = number
            if self.held[0] == self.held[1]:
                self.held = [None, None]
                self.aligned = True
                return True
            # at a distance of 128 both count as older; stream A goes on
            if older(self.held[0], self.held[1]):
                self.held[0] = None
            else:
                self.held[1] = None

    def next_sealed(self):
        """Return the next sealed event, or None when the streams end first."""
        while True:
            if not self.aligned and not self._align():
                return None
            saved = list(self.position)
            part_a = self._read_event_part(0)
            part_b = self._read_event_part(1)
            if part_a is None or part_b is None:
                self.position = saved
                return None
            hits_a, number_a = part_a
            hits_b, number_b = part_b
            event = Event()
            for word in position_order(hits_a, hits_b):
                event.store(word)
            self.dropped_hits += event.dropped_hits
            if number_a == number_b:
                event.number = number_a
                return event
            self.marker_mismatches += 1
            self.aligned = False
            self.held = [number_a, number_b]


# Road finding

def find_roads(hits, offset, table, roads=ROADS_DEFAULT):
    """Four best (road, mask, score) slots for one RoI."""
    masks = [0] * roads
    for word in hits:
        layer = hit_layer(word)
        address = table_address(layer, hit_coarse(word))
        if address not in table:
            raise KeyError("no pattern table entry at %02x" % address)
        entry = table[address]
        if not (entry >> 38) & 1:
            continue
        first = (entry >> 31) & 0x7F
        last = (entry >> 24) & 0x7F
        z_low = (entry >> 12) & 0xFFF
        z_high = entry & 0xFFF
        z = hit_z(word) + offset
        if not z_low <= z <= z_high:
            continue
        for road in range(first, min(last, roads - 1) + 1):
            masks[road] |= 1 << layer
    scored = [(bin(mask).count("1"), road, mask)
              for road, mask in enumerate(masks) if mask]
    scored.sort(key=lambda item: (-item[0], item[1]))
    slots = [(road, mask, score) for score, road, mask in scored[:4]]
    while len(slots) < 4:
        slots.append((0, 0, 0))
    return slots


def pack_record(descriptor, status, slots):
    scores = [score for _, _, score in slots]
    beat0 = (descriptor << 16) | (status << 12) | (scores[0] << 8) \
        | (scores[1] << 4) | scores[2]
    beat1 = scores[3] << 60
    for i, shift in enumerate((45, 30, 15, 0)):
        road, mask, _ = slots[i]
        beat1 |= ((road << 8) | mask) << shift
    return beat0, beat1


def unpack_record(beat0, beat1):
    slots = []
    for i, shift in enumerate((45, 30, 15, 0)):
        field = (beat1 >> shift) & 0x7FFF
        slots.append([field >> 8, field & 0xFF, 0])
    slots[0][2] = (beat0 >> 8) & 0xF
    slots[1][2] = (beat0 >> 4) & 0xF
    slots[2][2] = beat0 & 0xF
    slots[3][2] = (beat1 >> 60) & 0xF
    return {
        "descriptor": beat0 >> 16,
        "status": (beat0 >> 12) & 0xF,
        "slots": [tuple(slot) for slot in slots],
    }


# Registers

def status_word(engine_drained, event_sealed, writer_aligned, event_number,
                revision=REVISION, record_stalled=False):
    """The STATUS register (0x02): drained engines in bits 3:0, EVENT_SEALED in 4,
    WRITER_ALIGNED in 5, RECORD_STALLED in 6, the sealed event's number in 15:8 and
    REVISION in 31:24."""
    word = (engine_drained & 0xF) | (int(event_sealed) << 4) | (int(writer_aligned) << 5)
    word |= int(record_stalled) << 6
    if event_sealed:
        word |= (event_number & 0xFF) << 8
    return word | ((revision & 0xFF) << 24)


# Dispatcher

def clipped_count(descriptor, committed):
    n = min(descriptor.count, committed - descriptor.start,
            BANK_DEPTH - descriptor.start)
    return max(n, 0)


class Result:
    def __init__(self):
        self.records = []
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.outcomes = []
        self.waiting = []


def run(stream_a, stream_b, descriptors, table, roads=ROADS_DEFAULT):
    """Expected records, counters and per-descriptor outcomes of one run that
    starts from a core reset."""
    writer = Writer(stream_a, stream_b)
    result = Result()
    counters = result.counters
    descriptors = [Descriptor(value) for value in descriptors]
    counters["DESCRIPTORS"] = len(descriptors)

    sealed = writer.next_sealed()
    last_done = False

    def answer(descriptor, kind, status, slots):
        result.records.append(pack_record(descriptor.value, status, slots))
        result.outcomes.append(kind)

    def release():
        nonlocal sealed, last_done
        counters["EVENTS"] += 1
        sealed = writer.next_sealed()
        last_done = False

    for index, descriptor in enumerate(descriptors):
        while True:
            if sealed is None:
                result.waiting = descriptors[index:]
                break
            same = descriptor.event == sealed.number
            is_older = older(descriptor.event, sealed.number)
            if last_done:
                # Once the last descriptor is out, the head waits for the
                # release and is judged against the next sealed event.
                release()
                continue
            if same:
                bank = descriptor.bank
                stored = sealed.banks[bank]
                n = clipped_count(descriptor, len(stored))
                status = 0
                if n < descriptor.count:
                    status |= STATUS_CLIPPED
                if n == 0:
                    status |= STATUS_EMPTY
                if sealed.overflow[bank]:
                    status |= STATUS_OVERFLOW
                hits = stored[descriptor.start:descriptor.start + n]
                slots = find_roads(hits, descriptor.offset, table, roads)
                answer(descriptor, "dispatched", status, slots)
                last_done = descriptor.last
                break
            if is_older:
                counters["STALE_DESCRIPTORS"] += 1
                answer(descriptor, "stale", STATUS_STALE, [(0, 0, 0)] * 4)
                break
            counters["PROTOCOL_ERRORS"] += 1
            release()
        if result.waiting:
            break

    # A last descriptor releases its event without any later descriptor, and
    # the writer then goes on with the streams up to the next seal.
    if sealed is not None and last_done:
        release()

    counters["RECORDS"] = len(result.records)
    counters["CLIPPED_RECORDS"] = sum(
        1 for beat0, _ in result.records if (beat0 >> 12) & STATUS_CLIPPED)
    counters["DROPPED_HITS"] = writer.dropped_hits
    counters["MARKER_MISMATCHES"] = writer.marker_mismatches
    counters["DISCARDED_WORDS"] = writer.discarded_words
    return result


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            values.append(int(line, 16))
    return values


def read_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            address, entry = line.split()
            table[int(address, 16)] = int(entry, 16)
    return table


def run_case(folder, roads=ROADS_DEFAULT):
    return run(read_hex(os.path.join(folder, "stream_a.hex")),
               read_hex(os.path.join(folder, "stream_b.hex")),
               read_hex(os.path.join(folder, "descriptors.hex")),
               read_table(os.path.join(folder, "table.hex")),
               roads)


if __name__ == "__main__":
    import sys
    for folder in sys.argv[1:]:
        case = run_case(folder)
        print(folder)
        for beat0, beat1 in case.records:
            print("%016x %016x" % (beat0, beat1))
        for name in COUNTER_NAMES:
            print("  %-18s %d" % (name, case.counters[name]))

"""Reference model of the carob-jam flit path, on flits held as lists of 256 bytes."""

FLIT_BYTES = 256
BEAT_BYTES = 32
HALF_BYTES = 128
CRC_OFFSETS = (126, 254)

SEQ, ACK, NAK, IDLE = 0, 1, 2, 3

SLOT_HEADERS = (2, 22, 42, 66, 86, 106, 130, 150, 170, 194, 214, 234)
SLOT_BYTES = 20

OPCODES = (0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88)

ACTION_OFF, ACTION_REWRITE, ACTION_DROP = 0, 1, 2

PACE_ADD = 1088
PACE_SUB = 1025
PACE_LIMIT = 2 * 1088
BUFFER_SLOTS = 16

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def half_crc(flit, half):
    start = half * HALF_BYTES
    return crc16(flit[start:start + HALF_BYTES - 2])


def crc_field(flit, half):
    offset = CRC_OFFSETS[half]
    return flit[offset] | (flit[offset + 1] << 8)


def set_crc_field(flit, half, value):
    offset = CRC_OFFSETS[half]
    flit[offset] = value & 0xFF
    flit[offset + 1] = (value >> 8) & 0xFF


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def fnv32(data):
    value = 0x811C9DC5
    for byte in data:
        value ^= byte
        value = (value * 0x01000193) & MASK32
    return value


def beat_hashes(flit):
    """Hash of each beat with the CRC fields cleared, as the bench computes it."""
    plain = list(flit)
    for offset in CRC_OFFSETS:
        plain[offset] = 0
        plain[offset + 1] = 0
    return [fnv32(plain[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES]) for beat in range(8)]


def header_value(flit, slot):
    offset = SLOT_HEADERS[slot]
    value = 0
    for i in range(8):
        value |= flit[offset + i] << (8 * i)
    return value


def set_header_value(flit, slot, value):
    offset = SLOT_HEADERS[slot]
    for i in range(8):
        flit[offset + i] = (value >> (8 * i)) & 0xFF


def command(flit):
    return flit[0] & 3


def injected_syndrome(seed, half):
    # even and nonzero, so a forced bit 0 is told apart from the injected error
    if half == 0:
        return (seed & 0xFFFE) | 0x0002
    return ((seed >> 16) & 0xFFFE) | 0x0004


# die flit construction

FLAG_BAD_CRC0 = 0x01
FLAG_BAD_CRC1 = 0x02
FLAG_BAD_DATA0 = 0x04
FLAG_BAD_DATA1 = 0x08
FLAG_GAP = 0x10
FLAG_RX_RESET = 0x20
FLAG_EVENT = 0x40
FLAG_MATRIX = 0x80

DATA_FLIP = ((40, 0x5A), (210, 0xA5))

# rule matrix headers: each rule of each port matches one full 64-bit header, and two decoys
# differ from it in the upper or lower word only
MATRIX_OPCODE = 0xA0
DECOY_LOW = 0x00000000FFFFFF00
DECOY_HIGH = 0xFFFFFFFF00000000


def matrix_match(port, rule):
    state = (0x6A09E667 ^ ((8 * port + rule + 1) * 0x01000193)) & MASK32
    state = xorshift32(state)
    low = (state & 0xFFFFFF00) | (MATRIX_OPCODE + rule)
    high = xorshift32(state)
    return (high << 32) | low


def matrix_codes(rules):
    return 4 * rules


def matrix_header(port, code, rules):
    """Header of a matrix code: rule code % rules, exact for the first two rounds of codes,
    then the decoys."""
    value = matrix_match(port, code % rules)
    kind = (code % matrix_codes(rules)) // rules
    if kind == 2:
        value ^= DECOY_LOW
    elif kind == 3:
        value ^= DECOY_HIGH
    return value


class Flit:
    """A flit as a die sends it, with the descriptor that the bench rebuilds it from."""

    def __init__(self, port, index, seed, cmd, number, true_seq, protocol=0,
                 empty=0, plant_opcode=0, plant_mask=0, flags=0, beat=0, reset_length=0,
                 rules=0, uniform=False, copies=1):
        self.port = port
        self.index = index
        self.seed = seed & MASK32
        self.cmd = cmd
        self.number = number & 0xFF
        self.true_seq = true_seq & 0xFF
        self.protocol = protocol & 0x3F
        self.empty = empty & 0xFFF
        self.plant_opcode = plant_opcode & 0xFF
        self.plant_mask = plant_mask & 0xFFF
        self.flags = flags
        self.beat = beat
        self.reset_length = reset_length
        self.rules = rules
        self.uniform = uniform
        self.copies = copies

    @property
    def header(self):
        return (self.cmd | (self.protocol << 2)) | (self.number << 8)

    def pin_bytes(self):
        """The 256 bytes at the RX pins, corruption included."""
        flit = []
        state = self.seed if self.seed else 0x1234567
        for _ in range(FLIT_BYTES // 4):
            state = xorshift32(state)
            flit.extend(((state >> (8 * i)) & 0xFF) for i in range(4))
        flit[0] = self.header & 0xFF
        flit[1] = self.header >> 8
        for slot, offset in enumerate(SLOT_HEADERS):
            if (self.empty >> slot) & 1:
                for i in range(SLOT_BYTES):
                    flit[offset + i] = 0
            elif (self.plant_mask >> slot) & 1 and self.uniform:
                header = matrix_match(self.port, self.plant_opcode)
                for i in range(8):
                    flit[offset + i] = (header >> (8 * i)) & 0xFF
            elif (self.plant_mask >> slot) & 1 and self.flags & FLAG_MATRIX:
                code = (self.plant_opcode + slot) % matrix_codes(self.rules)
                header = matrix_header(self.port, code, self.rules)
                for i in range(8):
                    flit[offset + i] = (header >> (8 * i)) & 0xFF
            elif (self.plant_mask >> slot) & 1:
                flit[offset] = self.plant_opcode
            else:
                flit[offset] = OPCODES[flit[offset] & 7]
        flit[62] = 0xC0 | self.port
        flit[63] = self.true_seq
        flit[64] = self.index & 0xFF
        flit[65] = (self.index >> 8) & 0xFF
        for half in range(2):
            set_crc_field(flit, half, half_crc(flit, half))
        if self.flags & FLAG_BAD_CRC0:
            set_crc_field(flit, 0, crc_field(flit, 0) ^ injected_syndrome(self.seed, 0))
        if self.flags & FLAG_BAD_CRC1:
            set_crc_field(flit, 1, crc_field(flit, 1) ^ injected_syndrome(self.seed, 1))
        if self.flags & FLAG_BAD_DATA0:
            flit[DATA_FLIP[0][0]] ^= DATA_FLIP[0][1]
        if self.flags & FLAG_BAD_DATA1:
            flit[DATA_FLIP[1][0]] ^= DATA_FLIP[1][1]
        return flit

    def replayed_by_die(self, index):
        """The die's own replay of this flit: same payload, SEQ with its number."""
        return Flit(self.port, index, self.seed, SEQ, self.true_seq, self.true_seq,
                    self.protocol, self.empty, self.plant_opcode, self.plant_mask)


# matcher

class Rule:
    def __init__(self, match=0, mask=0, value=0, write_mask=0, action=ACTION_OFF):
        self.match = match & MASK64
        self.mask = mask & MASK64
        self.value = value & MASK64
        self.write_mask = write_mask & MASK64
        self.action = action

    def words(self):
        """Register words in offset order, ACTION last."""
        return [self.match & MASK32, self.match >> 32, self.mask & MASK32, self.mask >> 32,
                self.value & MASK32, self.value >> 32, self.write_mask & MASK32,
                self.write_mask >> 32, self.action]


def apply_rules(flit, rules):
    """Rewrite or drop matching message headers in place; returns (rewrites, drops)."""
    rewrites = 0
    drops = 0
    for slot in range(len(SLOT_HEADERS)):
        header = header_value(flit, slot)
        if header == 0:
            continue
        for rule in rules:
            if rule.action not in (ACTION_REWRITE, ACTION_DROP):
                continue
            if (header ^ rule.match) & rule.mask:
                continue
            if rule.action == ACTION_REWRITE:
                header = (header & ~rule.write_mask & MASK64) | (rule.value & rule.write_mask)
                set_header_value(flit, slot, header)
                rewrites += 1
            else:
                offset = SLOT_HEADERS[slot]
                for i in range(SLOT_BYTES):
                    flit[offset + i] = 0
                drops += 1
            break
    return rewrites, drops


# expected outcome of one half on a TX pin

MODE_EXACT = 0     # syndrome as carried
MODE_EITHER = 2    # as carried, or with bit 0 set

EXPECT_OPTIONAL = 0x01      # may be missing
EXPECT_DAMAGE_OK = 0x02     # may leave with bad halves and other data
EXPECT_MUST_BAD = 0x04      # at least one half must leave bad
EXPECT_LATENCY = 0x08       # counts toward the latency figure and bound
EXPECT_REPEATED = 0x10      # matches every copy of a flit that its die sends repeatedly


class Held:
    """A flit as the top's buffer holds it."""

    def __init__(self, source, data, syndromes, modes, flags=0):
        self.source = source
        self.data = data
        self.syndromes = list(syndromes)
        self.modes = list(modes)
        self.flags = flags

    @property
    def bad(self):
        return any(s != 0 for s in self.syndromes) or any(m != MODE_EXACT for m in self.modes)

    def copy(self):
        return Held(self.source, list(self.data), self.syndromes, self.modes, self.flags)


class PortCounters:
    NAMES = ("flits_in", "crc_errors", "framing_errors", "underruns", "rewrites", "drops",
             "flits_out", "naks_seen", "naks_served", "flits_replayed", "acks_seen",
             "flits_sent", "pace_stalls")

    def __init__(self):
        for name in self.NAMES:
            setattr(self, name, 0)


class ReceivePath:
    """Partition p's receive side: CRC check, forcing and matcher."""

    def __init__(self, counters):
        self.counters = counters
        self.numbers_unknown = True

    def flush(self):
        self.numbers_unknown = True

    def receive(self, flit, rules):
        data = flit.pin_bytes()
        syndromes = [crc_field(data, half) ^ half_crc(data, half) for half in range(2)]
        received_bad = [s != 0 for s in syndromes]
        self.counters.flits_in += 1
        self.counters.crc_errors += sum(received_bad)
        modes = [MODE_EXACT, MODE_EXACT]
        flags = 0
        if flit.flags & FLAG_GAP:
            half = flit.beat // 4
            syndromes[half] |= 1
            self.counters.framing_errors += 1
            self.counters.underruns += 1
        cmd = command(data)
        if cmd in (ACK, NAK) and self.numbers_unknown:
            modes = [MODE_EITHER, MODE_EITHER]
            flags |= EXPECT_MUST_BAD
        if cmd == SEQ and not any(syndromes):
            self.numbers_unknown = False
        rewrites, drops = apply_rules(data, rules)
        self.counters.rewrites += rewrites
        self.counters.drops += drops
        for half in range(2):
            set_crc_field(data, half, syndromes[half])
        return Held((flit.port, flit.index), data, syndromes, modes, flags)


def expected_line(tx_port, held, flags, slot_low=None, slot_high=None):
    """One 384-bit record of the expected-flit file."""
    unchecked = 0xFFFF
    low = unchecked if slot_low is None else slot_low & 0xFFFF
    high = unchecked if slot_high is None else slot_high & 0xFFFF
    header = held.data[0] | (held.data[1] << 8)
    hashes = beat_hashes(held.data)
    value = 1 << 380
    value |= tx_port << 376
    value |= held.source[0] << 372
    value |= (held.source[1] & 0xFFFF) << 352
    value |= header << 336
    value |= (held.syndromes[0] & 0xFFFF) << 320
    value |= (held.syndromes[1] & 0xFFFF) << 304
    value |= held.modes[0] << 300
    value |= held.modes[1] << 296
    value |= ((held.flags | flags) & 0xFF) << 288
    value |= low << 272
    value |= high << 256
    for beat, digest in enumerate(hashes):
        value |= digest << (32 * beat)
    return "%096x" % value


def replay_header(held, number):
    copy = held.copy()
    copy.data[0] = (copy.data[0] & 0xFC) | SEQ
    copy.data[1] = number & 0xFF
    return copy


def nak_to_ack(held):
    copy = held.copy()
    copy.data[0] = (copy.data[0] & 0xFC) | ACK
    return copy


class LostFlit(Exception):
    """A payload flit left the flit buffer without being sent."""


class Direction:
    """Flit buffer p, its scheduler and the retry tracker of direction p to p^4, by slot."""

    def __init__(self, port, delay=0, serve_naks=True, counters=None):
        self.port = port
        self.partner = port ^ 4
        self.delay = delay
        self.serve_naks = serve_naks
        self.counters = counters
        self.entries = {}
        self.last_good = None
        self.replay = []
        self.replay_start = None
        self.debt = 0
        self.sent = []

    def write(self, slot, held):
        # the write slot must hold nothing that still has to leave
        old = self.entries.get(slot % BUFFER_SLOTS)
        if old is not None and old["sent_slot"] is None and old["cmd"] != IDLE:
            raise LostFlit("direction %d: flit %d of port %d, written in slot %d, is written over "
                           "unsent in slot %d" % (self.port, old["held"].source[1],
                                                  old["held"].source[0], old["slot"], slot))
        cmd = command(held.data)
        number = None
        if cmd == SEQ:
            number = held.data[1]
        elif cmd in (ACK, NAK) and self.last_good is not None:
            number = (self.last_good + 1) & 0xFF
        if held.bad:
            # a bad flit may have been a payload flit, whatever its command seemed to be
            self.last_good = None
        elif cmd != IDLE:
            self.last_good = number
        self.entries[slot % BUFFER_SLOTS] = {
            "slot": slot, "held": held, "cmd": cmd, "number": number,
            "bad": held.bad, "sent_slot": None}

    def held_entries(self, now):
        return sorted((e for e in self.entries.values() if now - e["slot"] < BUFFER_SLOTS),
                      key=lambda e: e["slot"])

    def nak(self, now, number, known_bad=False):
        """A Nak(number) passing into the top in slot now; returns (served, reason)."""
        self.counters.naks_seen += 1
        if known_bad:
            return False, "known bad at beat 0"
        if not self.serve_naks:
            return False, "disabled"
        if self.replay:
            return False, "replay in progress"
        held = [e for e in self.held_entries(now) if e["cmd"] != IDLE]
        first = [e for e in held if e["number"] == (number + 1) & 0xFF]
        if not first or first[-1]["sent_slot"] is None or first[-1]["sent_slot"] >= now:
            return False, "not held"
        oldest = first[-1]
        sent = [e for e in held if e["sent_slot"] is not None and e["sent_slot"] < now]
        newest = sent[-1]
        span = [e for e in held if oldest["slot"] <= e["slot"] <= newest["slot"]]
        if any(e["number"] is None or e["bad"] for e in span):
            return False, "bad or unknown in range"
        age = now - oldest["slot"]
        count = len(span)
        backlog = self.backlog(now)
        if age + count + 2 > 15:
            return False, "window (age %d, %d flits)" % (age, count)
        if self.delay + backlog + count + 2 > 15:
            return False, "room"
        self.replay = [replay_header(e["held"], e["number"]) for e in span]
        self.counters.naks_served += 1
        return True, "served (age %d, %d flits)" % (age, count)

    def backlog(self, now):
        return sum(1 for e in self.entries.values()
                   if e["sent_slot"] is None and e["slot"] + self.delay < now
                   and now - e["slot"] < BUFFER_SLOTS)

    def schedule(self, now, hold=False):
        """The flit sent in slot now, or None; IDLE flits due in a backlog are dropped. A held
        slot sends only a replay or a flit at the end of the buffer, whose entry the next slot
        writes again; another due flit waits in it as in a pacing stall."""
        self.debt = max(0, self.debt - PACE_SUB)
        if self.replay:
            if self.debt > PACE_LIMIT:
                self.counters.pace_stalls += 1
                return None
            self.debt += PACE_ADD
            self.counters.flits_replayed += 1
            self.counters.flits_sent += 1
            held = self.replay.pop(0)
            self.sent.append((now, held, "replay"))
            return held
        due = sorted((e for e in self.entries.values()
                      if e["sent_slot"] is None and e["slot"] + self.delay <= now
                      and now - e["slot"] < BUFFER_SLOTS), key=lambda e: e["slot"])
        while due and due[0]["cmd"] == IDLE and len(due) > 1:
            due[0]["sent_slot"] = -1
            due.pop(0)
        if not due:
            return None
        if self.debt > PACE_LIMIT:
            self.counters.pace_stalls += 1
            return None
        if hold and now - due[0]["slot"] < BUFFER_SLOTS - 1:
            return None
        entry = due[0]
        entry["sent_slot"] = now
        self.debt += PACE_ADD
        self.counters.flits_sent += 1
        self.sent.append((now, entry["held"], "due"))
        return entry["held"]

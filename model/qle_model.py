"""Reference model of the query latency engine, timed by beat acceptance."""

from __future__ import annotations

import argparse
import dataclasses
import sys

LANES = 4
SLOTS = 4
CONNECTIONS = 256
RING_DEPTH = 8
BANKS = 8
BANK_ROWS = 32
BINS = 16
TS_BITS = 30
TS_MASK = (1 << TS_BITS) - 1
TS_SHIFT_RESET = 11
REFUSED_LIMIT = 3
PUSH_HEAD_LAG = 3
COUNTER_MAX = (1 << 32) - 1
RESERVED_FINGERPRINT = 0xFFFFFFFF
LENGTH_LIMIT = 1 << 30
SPLIT_CODE_LIMIT = 1 << 24

# lane register word addresses
TS_SHIFT = 0x00
TIMESTAMP = 0x01
SLOW_THRESHOLD = 0x02
BEATS = 0x08
MESSAGES = 0x09
PUSHES = 0x0A
COMPLETIONS = 0x0B
SKIPPED = 0x0C
REFUSED = 0x0D
LOST = 0x0E
DROPPED_RECORDS = 0x0F
DROPPED_COMPLETIONS = 0x10
LANE_COUNTERS = (BEATS, MESSAGES, PUSHES, COMPLETIONS, SKIPPED, REFUSED, LOST, DROPPED_RECORDS,
                 DROPPED_COMPLETIONS)
LANE_WORDS = 32

# statistics register offsets within a bank
BANK_WORDS = 1024
FINGERPRINT_OFFSET = 0x200
VALID_OFFSET = 0x220
OVERFLOW_OFFSET = 0x230
ERRORS_OFFSET = 0x240

# untyped codes
PROTOCOL_3 = 3
SSL_REQUEST = 80877103
GSSENC_REQUEST = 80877104
CANCEL_REQUEST = 80877102

FRONTEND_TYPES = set(b"QPBESFXDCHdcfp")
BACKEND_TYPES = set(b"CIsEZ" b"RSKNAv123ntTDGHWdcV")

QUERY = "Query"
EXECUTE = "Execute"
SYNC = "Sync"


# CRC-32C, reflected, polynomial 0x1EDC6F41

def _crc_table() -> list[int]:
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32c(data: bytes) -> int:
    crc = 0xFFFFFFFF
    for byte in data:
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def _is_word_byte(byte: int) -> bool:
    return (0x30 <= byte <= 0x39 or 0x41 <= byte <= 0x5A or 0x61 <= byte <= 0x7A
            or byte in (0x5F, 0x24))


def normalize(text: bytes) -> bytes:
    out = bytearray()
    i = 0
    previous = None
    while i < len(text):
        byte = text[i]
        if byte == 0x27:
            i += 1
            while i < len(text):
                if text[i] == 0x27:
                    if i + 1 < len(text) and text[i + 1] == 0x27:
                        i += 2
                        continue
                    i += 1
                    break
                i += 1
            out.append(0x3F)
            previous = 0x27
            continue

        # a double-quoted identifier is hashed as written, digits and single quotes included
        if byte == 0x22:
            end = text.find(b'"', i + 1)
            end = len(text) if end < 0 else end + 1
            out += text[i:end]
            previous = text[end - 1]
            i = end
            continue

        if 0x30 <= byte <= 0x39 and (previous is None or not _is_word_byte(previous)):
            while i < len(text) and (0x30 <= text[i] <= 0x39 or text[i] == 0x2E):
                previous = text[i]
                i += 1
            out.append(0x3F)
            continue
        out.append(byte)
        previous = byte
        i += 1
    return bytes(out)


def latency_bin(latency: int) -> int:
    if latency <= 1:
        return 0
    return min(latency.bit_length() - 1, BINS - 1)


def cstring(body: bytes, start: int = 0) -> tuple[bytes, int]:
    end = body.find(b"\x00", start)
    if end < 0:
        return body[start:], len(body)
    return body[start:end], end + 1


@dataclasses.dataclass
class Beat:
    cycle: int
    first: int
    dir: int
    conn: int
    data: bytes


@dataclasses.dataclass
class Entry:
    kind: str
    start: int
    fingerprint: int
    cycle: int


@dataclasses.dataclass
class Completion:
    cycle: int
    lane: int
    order: int
    slot: int
    conn: int
    kind: str
    fingerprint: int
    start: int
    latency: int
    bin: int
    error: int

    def word(self) -> int:
        return self.fingerprint | (self.bin << 32) | (self.error << 36)

    def record(self) -> int:
        return (self.fingerprint | (self.latency << 32) | (self.start << 62) | (self.conn << 92)
                | (self.bin << 100) | (self.error << 104) | ((self.kind == EXECUTE) << 105)
                | (self.lane << 106))


class Framer:
    """Message framing of one direction of one connection."""

    def __init__(self, untyped: bool):
        self.mode = "untyped" if untyped else "typed"
        self.header = bytearray()
        self.body = bytearray()
        self.remaining = 0
        self.kind = 0
        self.start_position = 0
        self.start_beat_bytes = 0


class Connection:
    def __init__(self):
        self.reset_context()
        self.lost = True

    def reset_context(self):
        self.lost = False
        self.front = Framer(untyped=True)
        self.back = Framer(untyped=False)
        self.hash = 0
        self.last_bind_named = False
        self.holds_unnamed = False
        self.batch_open = False
        self.error = False
        self.ring: list[Entry] = []
        self.refused = 0
        self.answered = 0
        self.execute_refused = False
        self.recent_backend: list[tuple[int, int, int]] = []

    def outstanding(self) -> int:
        return (self.refused - self.answered) % 4


class Fault(Exception):
    def __init__(self, reason: str, counted: bool = True):
        super().__init__(reason)
        self.reason = reason
        self.counted = counted


class Lane:
    def __init__(self, index: int, ts_shift: int = TS_SHIFT_RESET, threshold: int = 0,
                 revision: str = "base", trace=None):
        self.index = index
        self.ts_shift = ts_shift
        self.threshold = threshold
        self.revision = revision
        self.trace = trace
        self.counters = {word: 0 for word in LANE_COUNTERS}
        self.connections = [Connection() for _ in range(CONNECTIONS)]
        self.slot_pointer = 0
        self.completions: list[Completion] = []
        self.records: list[int] = []
        self.hidden_pushes = 0
        self.uncertain = 0
        self.last_cycle = -1

    def note(self, cycle: int, conn: int, text: str):
        if self.trace is not None:
            self.trace.append((cycle, self.index, conn, text))

    def count(self, word: int, amount: int = 1):
        self.counters[word] = (self.counters[word] + amount) & COUNTER_MAX

    def stamp(self, cycle: int) -> int:
        return (cycle >> self.ts_shift) & TS_MASK

    def fingerprint(self, text: bytes) -> int:
        if self.revision == "final":
            text = normalize(text)
        return crc32c(text)

    # ingress

    def accept(self, beat: Beat):
        if beat.cycle <= self.last_cycle:
            raise ValueError(f"lane {self.index}: beat at cycle {beat.cycle} after cycle {self.last_cycle}")
        self.last_cycle = beat.cycle
        self.count(BEATS)
        data = beat.data[:16]
        connection = self.connections[beat.conn]
        self.beat = beat
        self.pops = 0
        self.answers = 0

        if beat.first:
            connection.reset_context()
            self.note(beat.cycle, beat.conn, "first beat, context cleared")
            if beat.dir:
                self.make_lost(connection, Fault("first beat on the backend"))
                return

        if connection.lost:
            return

        try:
            if beat.dir:
                self.frame_backend(connection, data)
            else:
                self.frame_frontend(connection, data)
        except Fault as fault:
            self.make_lost(connection, fault)

        if beat.dir and not connection.lost:
            connection.recent_backend.append((beat.cycle, self.pops, self.answers))
            connection.recent_backend = [item for item in connection.recent_backend
                                         if item[0] > beat.cycle - PUSH_HEAD_LAG]

    def make_lost(self, connection: Connection, fault: Fault):
        if fault.counted:
            self.count(LOST)
        self.note(self.beat.cycle, self.beat.conn, f"lost: {fault.reason}")
        if connection.ring:
            self.note(self.beat.cycle, self.beat.conn, f"{len(connection.ring)} entries abandoned")
        connection.reset_context()
        connection.lost = True

    # framing

    def frame_frontend(self, connection: Connection, data: bytes):
        framer = connection.front
        for position, byte in enumerate(data):
            if connection.lost:
                return
            if framer.mode == "untyped":
                self.untyped_byte(connection, framer, position, byte, len(data))
            else:
                self.typed_byte(connection, framer, byte, frontend=True)

    def frame_backend(self, connection: Connection, data: bytes):
        framer = connection.back
        if framer.mode == "answer":
            if len(data) == 1 and data[0] == 0x4E:
                framer.mode = "typed"
                self.note(self.beat.cycle, self.beat.conn, "answer 'N', no encryption")
                return
            if len(data) == 1 and data[0] in (0x53, 0x47):
                raise Fault(f"answer {chr(data[0])!r} starts an encrypted session")
            raise Fault("bad answer to SSLRequest or GSSENCRequest")
        for byte in data:
            if connection.lost:
                return
            self.typed_byte(connection, framer, byte, frontend=False)

    def typed_byte(self, connection: Connection, framer: Framer, byte: int, frontend: bool):
        if len(framer.header) < 5:
            if not framer.header:
                known = FRONTEND_TYPES if frontend else BACKEND_TYPES
                if byte not in known:
                    raise Fault(f"unknown {'frontend' if frontend else 'backend'} type {byte:#04x}")
                if frontend and byte in b"QF" and connection.batch_open:
                    raise Fault(f"{chr(byte)} in an open batch")
            framer.header.append(byte)
            if len(framer.header) == 5:
                length = int.from_bytes(framer.header[1:5], "big")
                if length < 4 or length >= LENGTH_LIMIT:
                    raise Fault(f"length {length:#x}")
                framer.kind = framer.header[0]
                framer.remaining = length - 4
                framer.body = bytearray()
                if framer.remaining == 0:
                    self.end_typed(connection, framer, frontend)
            return
        framer.body.append(byte)
        framer.remaining -= 1
        if framer.remaining == 0:
            self.end_typed(connection, framer, frontend)

    def untyped_byte(self, connection: Connection, framer: Framer, position: int, byte: int,
                     beat_bytes: int):
        if len(framer.header) < 4:
            if not framer.header:
                framer.start_position = position
                framer.start_beat_bytes = beat_bytes
            framer.header.append(byte)
            if len(framer.header) == 4:
                length = int.from_bytes(framer.header, "big")
                if length < 8 or length >= LENGTH_LIMIT:
                    raise Fault(f"untyped length {length:#x}")
                if position + 4 >= beat_bytes and length >= SPLIT_CODE_LIMIT:
                    raise Fault(f"untyped length {length:#x} with the code in a later beat")
                framer.remaining = length - 4
                framer.body = bytearray()
            return
        framer.body.append(byte)
        framer.remaining -= 1
        if len(framer.body) == 4:
            code = int.from_bytes(framer.body, "big")
            if code in (SSL_REQUEST, GSSENC_REQUEST):
                whole = (framer.start_position == 0 and framer.start_beat_bytes == 8
                         and framer.remaining == 0)
                if not whole:
                    raise Fault("SSLRequest or GSSENCRequest not alone in an 8-byte beat")
            elif code != CANCEL_REQUEST and code >> 16 != PROTOCOL_3:
                raise Fault(f"untyped code {code:#x}")
        if framer.remaining == 0:
            self.end_untyped(connection, framer)

    def end_untyped(self, connection: Connection, framer: Framer):
        code = int.from_bytes(framer.body[:4], "big")
        framer.header = bytearray()
        framer.body = bytearray()
        self.count(MESSAGES)
        cycle, conn = self.beat.cycle, self.beat.conn
        if code in (SSL_REQUEST, GSSENC_REQUEST):
            connection.back.mode = "answer"
            self.note(cycle, conn, "SSLRequest" if code == SSL_REQUEST else "GSSENCRequest")
        elif code == CANCEL_REQUEST:
            self.note(cycle, conn, "CancelRequest")
            raise Fault("CancelRequest", counted=False)
        else:
            framer.mode = "typed"
            self.note(cycle, conn, f"StartupMessage version {code >> 16}.{code & 0xFFFF}")

    def end_typed(self, connection: Connection, framer: Framer, frontend: bool):
        kind = framer.kind
        body = bytes(framer.body)
        framer.header = bytearray()
        framer.body = bytearray()
        self.count(MESSAGES)
        if frontend:
            self.frontend_message(connection, kind, body)
        else:
            self.backend_message(connection, kind, body)

    # tracker, frontend

    def frontend_message(self, connection: Connection, kind: int, body: bytes):
        cycle, conn = self.beat.cycle, self.beat.conn
        letter = chr(kind)
        if letter == "Q":
            text, _ = cstring(body)
            fingerprint = self.fingerprint(text)
            connection.hash = fingerprint
            connection.holds_unnamed = False
            self.note(cycle, conn, f"Q {text[:40]!r} fp {fingerprint:08x}")
            self.push(connection, QUERY, fingerprint)
        elif letter == "P":
            connection.batch_open = True
            name, after = cstring(body)
            if name:
                self.note(cycle, conn, f"P named {name!r}, not hashed")
            else:
                text, _ = cstring(body, after)
                connection.hash = self.fingerprint(text)
                connection.holds_unnamed = True
                self.note(cycle, conn, f"P unnamed {text[:40]!r} fp {connection.hash:08x}")
        elif letter == "B":
            connection.batch_open = True
            _, after = cstring(body)
            statement, _ = cstring(body, after)
            if statement:
                connection.hash = crc32c(statement)
                connection.last_bind_named = True
                connection.holds_unnamed = False
                self.note(cycle, conn, f"B {statement!r} fp {connection.hash:08x}")
            else:
                connection.last_bind_named = False
                self.note(cycle, conn, "B unnamed")
        elif letter == "E":
            connection.batch_open = True
            if connection.last_bind_named or connection.holds_unnamed:
                fingerprint = connection.hash
            else:
                fingerprint = RESERVED_FINGERPRINT
            self.note(cycle, conn, f"E fp {fingerprint:08x}")
            self.push(connection, EXECUTE, fingerprint)
        elif letter == "S":
            connection.batch_open = False
            self.note(cycle, conn, "S")
            self.push(connection, SYNC, 0)
        elif letter == "F":
            self.note(cycle, conn, "F")
            self.push(connection, SYNC, 0)
        elif letter == "X":
            self.note(cycle, conn, "X")
            raise Fault("Terminate", counted=False)
        else:
            self.note(cycle, conn, f"{letter} ignored")

    def push(self, connection: Connection, kind: str, fingerprint: int):
        cycle, conn = self.beat.cycle, self.beat.conn
        hidden = [item for item in connection.recent_backend if item[0] > cycle - PUSH_HEAD_LAG]
        hidden_pops = sum(item[1] for item in hidden)
        hidden_answers = sum(item[2] for item in hidden)
        seen_outstanding = (connection.refused - (connection.answered - hidden_answers)) % 4
        seen_count = len(connection.ring) + hidden_pops
        blocked = seen_outstanding != 0 or connection.execute_refused
        if blocked or seen_count >= RING_DEPTH:
            self.count(REFUSED)
            if hidden_pops or hidden_answers:
                self.hidden_pushes += 1
            reason = "blocked" if blocked else "ring full"
            if kind == EXECUTE:
                connection.execute_refused = True
                self.note(cycle, conn, f"refused {kind} ({reason})")
            else:
                if seen_outstanding == REFUSED_LIMIT:
                    raise Fault(f"fourth refused {kind}")
                connection.refused = (connection.refused + 1) % 4
                connection.execute_refused = False
                self.note(cycle, conn, f"refused {kind} ({reason}), count {connection.outstanding()}")
            return
        connection.ring.append(Entry(kind, self.stamp(cycle), fingerprint, cycle))
        self.count(PUSHES)
        self.note(cycle, conn, f"push {kind}, ring {len(connection.ring)}")

    # tracker, backend

    def backend_message(self, connection: Connection, kind: int, body: bytes):
        cycle, conn = self.beat.cycle, self.beat.conn
        letter = chr(kind)
        ring = connection.ring
        if letter in "CIs":
            if ring and ring[0].kind == EXECUTE and not connection.error:
                self.retire(connection, 0)
            else:
                self.note(cycle, conn, f"{letter} ignored")
        elif letter == "E":
            if not connection.error and ring and ring[0].kind == EXECUTE:
                connection.error = True
                self.retire(connection, 1)
            else:
                connection.error = True
                self.note(cycle, conn, "ErrorResponse, error bit set")
        elif letter == "Z":
            self.ready_for_query(connection)
        else:
            self.note(cycle, conn, f"{letter} ignored")

    def ready_for_query(self, connection: Connection):
        cycle, conn = self.beat.cycle, self.beat.conn
        ring = connection.ring
        marker = next((i for i, entry in enumerate(ring) if entry.kind in (QUERY, SYNC)), None)
        if marker is None:
            skipped = len(ring)
            for _ in range(skipped):
                ring.pop(0)
            self.pops += skipped
            self.count(SKIPPED, skipped)
            if connection.outstanding():
                connection.answered = (connection.answered + 1) % 4
                self.answers += 1
                self.note(cycle, conn, f"Z: {skipped} skipped, refused count {connection.outstanding()}")
            elif skipped:
                self.note(cycle, conn, f"Z: {skipped} skipped")
            else:
                self.note(cycle, conn, "Z ignored")
        else:
            for _ in range(marker):
                ring.pop(0)
                self.pops += 1
                self.count(SKIPPED)
            if marker:
                self.note(cycle, conn, f"Z: {marker} skipped")
            if ring[0].kind == QUERY:
                self.retire(connection, int(connection.error))
            else:
                ring.pop(0)
                self.pops += 1
                self.note(cycle, conn, f"Z retires Sync marker, ring {len(ring)}")
        connection.error = False

    def retire(self, connection: Connection, error: int):
        entry = connection.ring.pop(0)
        self.pops += 1
        end = self.stamp(self.beat.cycle)
        latency = (end - entry.start) & TS_MASK
        age = (self.beat.cycle >> self.ts_shift) - (entry.cycle >> self.ts_shift)
        if age >= 1 << (TS_BITS - 1):
            # The sweep has moved the start up to half the range behind at a time the model does
            # not know, so only the bin is certain.
            self.uncertain += 1
            latency = max(latency, 1 << (TS_BITS - 1))
        completion = Completion(cycle=self.beat.cycle, lane=self.index, order=len(self.completions),
                                slot=self.slot_pointer, conn=self.beat.conn, kind=entry.kind,
                                fingerprint=entry.fingerprint, start=entry.start, latency=latency,
                                bin=latency_bin(latency), error=error)
        self.slot_pointer = (self.slot_pointer + 1) % SLOTS
        self.completions.append(completion)
        self.count(COMPLETIONS)
        slow = self.threshold != 0 and latency >= self.threshold
        if slow:
            self.records.append(completion.record())
        self.note(self.beat.cycle, self.beat.conn,
                  f"retire {entry.kind} fp {entry.fingerprint:08x} latency {latency} bin {completion.bin}"
                  f" error {error} slot {completion.slot} bank {entry.fingerprint & 7}"
                  f"{' record' if slow else ''}")

    def image(self) -> list[int]:
        words = [0] * LANE_WORDS
        words[TS_SHIFT] = self.ts_shift
        words[SLOW_THRESHOLD] = self.threshold
        for word, value in self.counters.items():
            words[word] = value
        return words


class Bank:
    def __init__(self, index: int):
        self.index = index
        self.rows: list[int] = []
        self.counters = [[0] * BINS for _ in range(BANK_ROWS)]
        self.overflow = [0] * BINS
        self.errors = 0
        self.first_seen: dict[int, int] = {}

    def update(self, completion: Completion):
        fingerprint = completion.fingerprint
        if fingerprint in self.rows:
            row = self.counters[self.rows.index(fingerprint)]
        elif len(self.rows) < BANK_ROWS:
            self.rows.append(fingerprint)
            self.first_seen[fingerprint] = completion.cycle
            row = self.counters[len(self.rows) - 1]
        else:
            self.first_seen.setdefault(fingerprint, completion.cycle)
            row = self.overflow
        row[completion.bin] = min(row[completion.bin] + 1, COUNTER_MAX)
        if completion.error:
            self.errors = min(self.errors + 1, COUNTER_MAX)

    def image(self) -> list[int]:
        words = [0] * BANK_WORDS
        for r in range(BANK_ROWS):
            for k in range(BINS):
                words[16 * r + k] = self.counters[r][k]
        for r, fingerprint in enumerate(self.rows):
            words[FINGERPRINT_OFFSET + r] = fingerprint
        words[VALID_OFFSET] = (1 << len(self.rows)) - 1
        for k in range(BINS):
            words[OVERFLOW_OFFSET + k] = self.overflow[k]
        words[ERRORS_OFFSET] = self.errors
        return words

    def spill_margin(self) -> int | None:
        """Cycles between the 32nd new fingerprint and the first one that spilled, if any spilled."""
        if len(self.first_seen) <= BANK_ROWS:
            return None
        times = sorted(self.first_seen.values())
        return times[BANK_ROWS] - times[BANK_ROWS - 1]


class Engine:
    def __init__(self, ts_shift: int = TS_SHIFT_RESET, thresholds=(0, 0, 0, 0), revision: str = "base",
                 trace: bool = False):
        self.trace = [] if trace else None
        self.lanes = [Lane(n, ts_shift, thresholds[n], revision, self.trace) for n in range(LANES)]
        self.banks = [Bank(b) for b in range(BANKS)]

    def run(self, beats: list[list[Beat]]):
        for lane, lane_beats in zip(self.lanes, beats):
            for beat in lane_beats:
                lane.accept(beat)
        completions = sorted((c for lane in self.lanes for c in lane.completions),
                             key=lambda c: (c.cycle, c.lane, c.order))
        for completion in completions:
            self.banks[completion.fingerprint & 7].update(completion)
        return completions

    def stats_image(self) -> list[int]:
        return [word for bank in self.banks for word in bank.image()]

    def lanes_image(self) -> list[int]:
        return [word for lane in self.lanes for word in lane.image()]


def read_words(path: str) -> list[int]:
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def read_case(folder: str) -> tuple[list[int], list[list[Beat]]]:
    def words(name: str) -> list[int]:
        return read_words(f"{folder}/{name}")

    settings = words("settings.hex")
    beats = []
    for n in range(LANES):
        lane_beats = []
        for word in words(f"lane{n}.hex"):
            size = (word >> 136) & 0xFF
            data = (word & ((1 << 128) - 1)).to_bytes(16, "little")[:size]
            lane_beats.append(Beat(cycle=word >> 160, first=(word >> 156) & 0xF, dir=(word >> 152) & 0xF,
                                   conn=(word >> 144) & 0xFF, data=data))
        beats.append(lane_beats)
    return settings, beats


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Run the reference model on a case folder and compare.")
    parser.add_argument("case", help="folder with settings.hex, laneN.hex and the expected files")
    parser.add_argument("--trace", action="store_true", help="print every message and event")
    args = parser.parse_args(argv)

    settings, beats = read_case(args.case)
    revision = "final" if settings[18] else "base"
    engine = Engine(settings[1], settings[2:6], revision, trace=args.trace)
    engine.run(beats)
    if args.trace:
        for cycle, lane, conn, text in sorted(engine.trace, key=lambda item: (item[0], item[1])):
            print(f"{cycle:8d} lane {lane} conn {conn:3d}  {text}")

    def words(name: str) -> list[int]:
        return read_words(f"{args.case}/{name}")

    differences = 0
    for name, image in (("stats.hex", engine.stats_image()), ("lanes.hex", engine.lanes_image())):
        expected = words(name)
        for index, (want, have) in enumerate(zip(expected, image)):
            if want != have:
                differences += 1
                print(f"{name} word {index:#06x}: model {have:#x}, file {want:#x}")
    for n, lane in enumerate(engine.lanes):
        expected = words(f"records{n}.hex")
        if expected != lane.records:
            differences += 1
            print(f"records{n}.hex: model has {len(lane.records)} records, file {len(expected)}")
    print("model agrees with the case" if differences == 0 else f"{differences} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())

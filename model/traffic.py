"""PostgreSQL v3 traffic for the testbench cases: messages, sessions and beat schedules."""

from __future__ import annotations

import dataclasses
import random

from qle_model import Beat

BEAT_BYTES = 16


# frontend messages

def message(kind: str, body: bytes = b"") -> bytes:
    return kind.encode() + (len(body) + 4).to_bytes(4, "big") + body


def cstr(text: str | bytes) -> bytes:
    return (text.encode() if isinstance(text, str) else text) + b"\x00"


def int16(value: int) -> bytes:
    return value.to_bytes(2, "big")


def int32(value: int) -> bytes:
    return (value & 0xFFFFFFFF).to_bytes(4, "big")


def untyped(body: bytes) -> bytes:
    return int32(len(body) + 4) + body


def startup(user: str = "app", database: str = "shop") -> bytes:
    return untyped(int32(0x00030000) + cstr("user") + cstr(user) + cstr("database") + cstr(database)
                   + cstr("application_name") + cstr("probe") + b"\x00")


def ssl_request() -> bytes:
    return untyped(int32(80877103))


def gssenc_request() -> bytes:
    return untyped(int32(80877104))


def cancel_request(pid: int, key: int) -> bytes:
    return untyped(int32(80877102) + int32(pid) + int32(key))


def query(text: str) -> bytes:
    return message("Q", cstr(text))


def parse(name: str, text: str, types: int = 0) -> bytes:
    return message("P", cstr(name) + cstr(text) + int16(types) + b"\x00\x00\x00\x17" * types)


def bind(statement: str, values: list[bytes] = (), portal: str = "") -> bytes:
    body = cstr(portal) + cstr(statement) + int16(0) + int16(len(values))
    for value in values:
        body += int32(len(value)) + value
    return message("B", body + int16(0))


def describe(kind: str = "P", name: str = "") -> bytes:
    return message("D", kind.encode() + cstr(name))


def execute(rows: int = 0, portal: str = "") -> bytes:
    return message("E", cstr(portal) + int32(rows))


def sync() -> bytes:
    return message("S")


def flush() -> bytes:
    return message("H")


def close(kind: str = "S", name: str = "") -> bytes:
    return message("C", kind.encode() + cstr(name))


def terminate() -> bytes:
    return message("X")


def function_call(oid: int, argument: bytes) -> bytes:
    return message("F", int32(oid) + int16(0) + int16(1) + int32(len(argument)) + argument + int16(0))


def copy_data(data: bytes) -> bytes:
    return message("d", data)


def copy_done() -> bytes:
    return message("c")


def password(text: str) -> bytes:
    return message("p", cstr(text))


# backend messages

def authentication_ok() -> bytes:
    return message("R", int32(0))


def authentication_md5(salt: bytes = b"\x01\x02\x03\x04") -> bytes:
    return message("R", int32(5) + salt)


def parameter_status(name: str, value: str) -> bytes:
    return message("S", cstr(name) + cstr(value))


def backend_key(pid: int, key: int) -> bytes:
    return message("K", int32(pid) + int32(key))


def ready(status: str = "I") -> bytes:
    return message("Z", status.encode())


def row_description(columns: list[str]) -> bytes:
    body = int16(len(columns))
    for index, column in enumerate(columns):
        body += cstr(column) + int32(16384) + int16(index + 1) + int32(23) + int16(4) + int32(-1) + int16(0)
    return message("T", body)


def data_row(values: list[bytes]) -> bytes:
    body = int16(len(values))
    for value in values:
        body += int32(len(value)) + value
    return message("D", body)


def command_complete(tag: str) -> bytes:
    return message("C", cstr(tag))


def empty_query() -> bytes:
    return message("I")


def portal_suspended() -> bytes:
    return message("s")


def error_response(code: str, text: str) -> bytes:
    return message("E", b"S" + cstr("ERROR") + b"V" + cstr("ERROR") + b"C" + cstr(code) + b"M" + cstr(text)
                   + b"\x00")


def notice(text: str) -> bytes:
    return message("N", b"S" + cstr("NOTICE") + b"M" + cstr(text) + b"\x00")


def notification(pid: int, channel: str, payload: str) -> bytes:
    return message("A", int32(pid) + cstr(channel) + cstr(payload))


def parse_complete() -> bytes:
    return message("1")


def bind_complete() -> bytes:
    return message("2")


def close_complete() -> bytes:
    return message("3")


def no_data() -> bytes:
    return message("n")


def copy_in_response(columns: int = 1) -> bytes:
    return message("G", b"\x00" + int16(columns) + int16(0) * columns)


def function_call_response(value: bytes) -> bytes:
    return message("V", int32(len(value)) + value)


def login_response(pid: int, key: int) -> bytes:
    return (authentication_ok() + parameter_status("server_version", "15.20")
            + parameter_status("client_encoding", "UTF8") + parameter_status("DateStyle", "ISO, MDY")
            + backend_key(pid, key) + ready("I"))


# beats

def cut(data: bytes, sizes=None, rng: random.Random | None = None) -> list[bytes]:
    """Split one segment into beats: full beats by default, or the given sizes in turn."""
    pieces = []
    position = 0
    turn = 0
    while position < len(data):
        if sizes:
            size = sizes[turn % len(sizes)]
        elif rng is not None:
            size = rng.randint(1, BEAT_BYTES)
        else:
            size = BEAT_BYTES
        size = max(1, min(size, BEAT_BYTES, len(data) - position))
        pieces.append(data[position:position + size])
        position += size
        turn += 1
    return pieces


class Schedule:
    """Beats of the four lanes at explicit cycles."""

    def __init__(self):
        self.lanes: list[dict[int, Beat]] = [{} for _ in range(4)]

    def put(self, lane: int, cycle: int, conn: int, dir: int, data: bytes, first: int = 0):
        if not 1 <= len(data) <= BEAT_BYTES:
            raise ValueError(f"beat of {len(data)} bytes")
        if cycle in self.lanes[lane]:
            raise ValueError(f"lane {lane} has two beats at cycle {cycle}")
        self.lanes[lane][cycle] = Beat(cycle, first, dir, conn, data)

    def free(self, lane: int, cycle: int) -> bool:
        return cycle not in self.lanes[lane]

    def segment(self, lane: int, cycle: int, conn: int, dir: int, data: bytes, sizes=None,
                first: int = 0, step: int = 1) -> int:
        """Place a segment's beats from cycle on, one every step cycles; returns the last beat's cycle."""
        for index, piece in enumerate(cut(data, sizes)):
            while not self.free(lane, cycle):
                cycle += 1
            self.put(lane, cycle, conn, dir, piece, first if index == 0 else 0)
            last = cycle
            cycle += step
        return last

    def beats(self) -> list[list[Beat]]:
        return [[lane[cycle] for cycle in sorted(lane)] for lane in self.lanes]

    def end(self) -> int:
        return max((max(lane) for lane in self.lanes if lane), default=0)


# realistic sessions for the workload

@dataclasses.dataclass
class Segment:
    dir: int
    data: bytes
    delay: int
    sizes: list[int] | None = None
    first: int = 0


TABLES = ["orders", "customers", "line_items", "products", "stock", "invoices", "payments", "carts",
          "sessions", "shipments", "returns", "reviews", "coupons", "audit_log", "warehouses", "suppliers"]


def statement_texts(rng: random.Random, count: int) -> list[str]:
    texts = []
    for index in range(count):
        table = TABLES[index % len(TABLES)]
        form = index // len(TABLES) % 4
        if form == 0:
            texts.append(f"SELECT * FROM {table} WHERE id = $1")
        elif form == 1:
            texts.append(f"UPDATE {table} SET updated_at = now() WHERE id = $1")
        elif form == 2:
            texts.append(f"SELECT count(*) FROM {table} WHERE created_at > $1 AND state = $2")
        else:
            texts.append(f"INSERT INTO {table} (id, body) VALUES ($1, $2) RETURNING id")
    rng.shuffle(texts)
    return texts


class Server:
    """Answers a batch of frontend messages as PostgreSQL does, skipping to Sync after an error."""

    def __init__(self, rng: random.Random):
        self.rng = rng

    def rows(self, count: int) -> bytes:
        out = b""
        for _ in range(count):
            out += data_row([str(self.rng.randint(1, 10 ** 6)).encode(), b"ok"])
        return out

    def answer(self, batch: list[tuple[str, dict]]) -> bytes:
        out = b""
        skipping = False
        for kind, info in batch:
            failing = info.get("error", False)
            if kind == "S":
                skipping = False
                out += ready("E" if info.get("failed") else "I")
                continue
            if skipping:
                continue
            if kind == "P":
                if failing:
                    out += error_response("42601", "syntax error at or near \"FORM\"")
                    skipping = True
                else:
                    out += parse_complete()
            elif kind == "B":
                if failing:
                    out += error_response("22P02", "invalid input syntax for type integer")
                    skipping = True
                else:
                    out += bind_complete()
            elif kind == "D":
                out += row_description(["id", "state"]) if info.get("rows") else no_data()
            elif kind == "E":
                if failing:
                    out += self.rows(info.get("rows", 0) // 2)
                    out += error_response("23505", "duplicate key value violates unique constraint")
                    skipping = True
                elif info.get("suspend"):
                    out += self.rows(info.get("rows", 1)) + portal_suspended()
                elif info.get("empty"):
                    out += empty_query()
                else:
                    out += self.rows(info.get("rows", 0)) + command_complete(info.get("tag", "SELECT 1"))
            elif kind == "Q":
                if info.get("empty"):
                    out += empty_query()
                for statement in range(info.get("statements", 1)):
                    if failing and statement == info.get("statements", 1) - 1:
                        out += error_response("42P01", "relation does not exist")
                        break
                    rows = info.get("rows", 0)
                    if rows:
                        out += row_description(["id", "state"]) + self.rows(rows)
                    out += command_complete(info.get("tag", "SELECT 1"))
                if info.get("notice"):
                    out += notice("there is no transaction in progress")
                out += ready("I")
        return out


def session(rng: random.Random, conn: int, texts: list[str], rounds: int, think: tuple[int, int],
            latency: tuple[int, int], ssl: bool = False, mix: float = 0.5) -> list[Segment]:
    """One client connection: login, then rounds of simple Queries and pipelined extended batches."""
    server = Server(rng)
    segments: list[Segment] = []

    def delay(bounds: tuple[int, int]) -> int:
        low, high = bounds
        return int(round(low * (high / low) ** rng.random()))

    if ssl:
        segments.append(Segment(0, ssl_request(), 0, first=1))
        segments.append(Segment(1, b"N", delay((4, 40))))
        segments.append(Segment(0, startup(f"user{conn}"), delay((4, 40))))
    else:
        segments.append(Segment(0, startup(f"user{conn}"), 0, first=1))
    segments.append(Segment(1, login_response(1000 + conn, rng.getrandbits(31)), delay((20, 200))))

    # Names are given per connection in order of first use, as pgjdbc does, so one name stands for
    # different texts on different connections.
    names: dict[str, str] = {}
    broken = rng.randrange(rounds) if rng.random() < 0.05 else None
    for turn in range(rounds):
        if turn == broken:
            # a corrupt length loses the connection, and the client connects again on the same id
            segments.append(Segment(0, b"Q\x00\x00\x00\x02", delay(think)))
            segments.append(Segment(0, startup(f"user{conn}"), delay((20, 200)), first=1))
            segments.append(Segment(1, login_response(5000 + conn, rng.getrandbits(31)), delay((20, 200))))
            names = {}
        text = rng.choice(texts)
        if rng.random() < mix:
            info = {"rows": rng.choice([0, 1, 1, 2, 3, 5, 8]), "error": rng.random() < 0.05,
                    "statements": 2 if rng.random() < 0.1 else 1}
            literal = text.replace("$1", "42").replace("$2", "'open'")
            segments.append(Segment(0, query(literal), delay(think)))
            segments.append(Segment(1, server.answer([("Q", info)]), delay(latency)))
            continue

        executes = 10 if rng.random() < 0.03 else rng.choice([1, 1, 2, 3])
        batch: list[tuple[str, dict]] = []
        front = b""
        statement = ""
        if rng.random() < 0.3 and (text in names or len(names) < 4):
            if text not in names:
                names[text] = f"S_{len(names) + 1}"
                front += parse(names[text], text)
                batch.append(("P", {}))
            statement = names[text]
        else:
            front += parse("", text)
            batch.append(("P", {"error": rng.random() < 0.03}))
        for _ in range(executes):
            front += bind(statement, [str(rng.randint(1, 999)).encode()])
            batch.append(("B", {"error": rng.random() < 0.02}))
            rows = rng.choice([0, 1, 1, 2, 4])
            suspend = rng.random() < 0.05
            front += execute(rows if suspend else 0)
            batch.append(("E", {"rows": rows, "error": rng.random() < 0.03, "suspend": suspend,
                                "tag": "UPDATE 1" if text.startswith("UPDATE") else "SELECT 1"}))
        front += sync()
        batch.append(("S", {"failed": any(info.get("error") for _, info in batch)}))
        segments.append(Segment(0, front, delay(think)))
        segments.append(Segment(1, server.answer(batch), delay(latency)))
    return segments


def interleave(rng: random.Random, sessions: dict[int, list[Segment]], start: int, end: int,
               schedule: Schedule, lane: int, stick: float = 0.6, idle_every: int = 8192,
               split: float = 0.2) -> int:
    """Place the sessions' beats on one lane, one beat a cycle while any is ready; returns the end."""
    queues = {conn: list(segments) for conn, segments in sessions.items()}
    pending: dict[int, list[tuple[bytes, int, int]]] = {}
    ready_at = {conn: start + rng.randint(0, 64) for conn in queues}
    current = None
    cycle = start
    while cycle < end and (queues or pending):
        if (cycle - start) % idle_every == idle_every - 1:
            cycle += 1
            continue

        for conn in list(queues):
            if conn in pending or ready_at[conn] > cycle:
                continue
            if not queues[conn]:
                del queues[conn]
                continue
            segment = queues[conn].pop(0)
            if segment.sizes is None and rng.random() < split and len(segment.data) > 8:
                pieces = cut(segment.data, rng=rng)
            else:
                pieces = cut(segment.data, segment.sizes)
            pending[conn] = [(piece, segment.dir, segment.first if index == 0 else 0)
                             for index, piece in enumerate(pieces)]

        if not pending:
            cycle += 1
            continue
        if current not in pending or rng.random() > stick:
            current = rng.choice(sorted(pending))
        piece, dir, first = pending[current].pop(0)
        schedule.put(lane, cycle, current, dir, piece, first)
        if not pending[current]:
            del pending[current]
            if queues.get(current):
                ready_at[current] = cycle + 1 + queues[current][0].delay
        cycle += 1
    return cycle

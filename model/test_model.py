"""Worked examples of the specification, run on the reference model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qle_model as model  # noqa: E402
import traffic as t  # noqa: E402


class Conversation:
    """Beats of one lane, one connection after the other, at chosen cycles."""

    def __init__(self, ts_shift=0, threshold=0):
        self.schedule = t.Schedule()
        self.ts_shift = ts_shift
        self.threshold = threshold
        self.cycle = 1000

    def front(self, conn, data, gap=1, first=0, sizes=None):
        self.cycle = self.schedule.segment(0, self.cycle + gap, conn, 0, data, sizes, first=first)
        return self.cycle

    def back(self, conn, data, gap=1, sizes=None):
        self.cycle = self.schedule.segment(0, self.cycle + gap, conn, 1, data, sizes)
        return self.cycle

    def login(self, conn):
        self.front(conn, t.startup(), first=1)
        self.back(conn, t.login_response(1, 2))

    def run(self):
        engine = model.Engine(self.ts_shift, (self.threshold, 0, 0, 0))
        completions = engine.run(self.schedule.beats())
        return engine, engine.lanes[0], completions


class Hashing(unittest.TestCase):
    def test_check_values(self):
        self.assertEqual(model.crc32c(b"123456789"), 0xE3069283)
        self.assertEqual(model.crc32c(b""), 0)
        self.assertEqual(model.crc32c(b"SELECT 1"), 0x10227010)

    def test_normalization(self):
        first = model.normalize(b"SELECT * FROM t WHERE id = 42 AND name = 'O''Brien'")
        second = model.normalize(b"SELECT * FROM t WHERE id = 7 AND name = 'x'")
        self.assertEqual(first, b"SELECT * FROM t WHERE id = ? AND name = ?")
        self.assertEqual(first, second)
        self.assertEqual(model.normalize(b"SELECT t1, $1 FROM t2"), b"SELECT t1, $1 FROM t2")
        self.assertEqual(model.normalize(b"SELECT \"a 5\", \"it's\" FROM t WHERE x = 5"),
                         b"SELECT \"a 5\", \"it's\" FROM t WHERE x = ?")
        self.assertEqual(model.normalize(b"SELECT E'it\\'s' FROM t"), b"SELECT E?s?")
        self.assertEqual(model.normalize(b"SELECT 1.5.2, .5, x.25, 1e5, 'a''b'7"), b"SELECT ?, .?, x.?, ?e5, ??")

    def test_bins(self):
        self.assertEqual([model.latency_bin(x) for x in (0, 1, 2, 3, 4, 32767, 32768, 1 << 29)],
                         [0, 0, 1, 1, 2, 14, 15, 15])


class Pairing(unittest.TestCase):
    def test_simple_query(self):
        c = Conversation()
        c.login(7)
        c.front(7, t.query("SELECT 1"))
        start = c.cycle
        c.back(7, t.row_description(["x"]) + t.data_row([b"1"]) + t.command_complete("SELECT 1") + t.ready(),
               gap=100)
        engine, lane, completions = c.run()
        self.assertEqual(len(completions), 1)
        self.assertEqual(completions[0].fingerprint, 0x10227010)
        self.assertEqual(completions[0].latency, c.cycle - start)
        self.assertEqual(engine.banks[0].rows, [0x10227010])

    def test_error_in_first_bind(self):
        c = Conversation()
        c.login(1)
        c.front(1, t.parse("", "SELECT 1") + t.bind("") + t.execute() + t.bind("") + t.execute() + t.sync())
        c.back(1, t.parse_complete() + t.error_response("22P02", "bad") + t.ready("E"), gap=20)
        _, lane, completions = c.run()
        self.assertEqual([x.error for x in completions], [1])
        self.assertEqual(lane.counters[model.SKIPPED], 1)

    def test_error_before_second_sync(self):
        c = Conversation()
        c.login(1)
        c.front(1, t.parse("", "SELECT 1") + t.bind("") + t.execute() + t.sync() + t.bind("") + t.execute()
                + t.sync())
        c.back(1, t.parse_complete() + t.bind_complete() + t.error_response("X", "x") + t.ready("E")
               + t.bind_complete() + t.command_complete("SELECT 1") + t.ready(), gap=20)
        _, lane, completions = c.run()
        self.assertEqual([x.error for x in completions], [1, 0])
        self.assertEqual(lane.counters[model.SKIPPED], 0)

    def test_ten_executes(self):
        c = Conversation()
        c.login(1)
        c.front(1, t.parse("", "SELECT 1") + (t.bind("") + t.execute()) * 10 + t.sync())
        c.back(1, t.parse_complete() + (t.bind_complete() + t.command_complete("SELECT 1")) * 10 + t.ready(),
               gap=20)
        c.front(1, t.bind("") + t.execute() + t.sync(), gap=5)
        c.back(1, t.bind_complete() + t.command_complete("SELECT 1") + t.ready(), gap=20)
        _, lane, completions = c.run()
        self.assertEqual(len(completions), 9)
        self.assertEqual(lane.counters[model.REFUSED], 3)
        self.assertEqual(lane.counters[model.PUSHES], 10)

    def test_named_statements(self):
        c = Conversation()
        c.login(1)
        c.front(1, t.parse("", "A") + t.bind("") + t.execute() + t.bind("s1") + t.execute() + t.bind("")
                + t.execute() + t.sync())
        c.back(1, t.parse_complete() + (t.bind_complete() + t.command_complete("SELECT 1")) * 3 + t.ready(),
               gap=20)
        _, _, completions = c.run()
        self.assertEqual([x.fingerprint for x in completions],
                         [model.crc32c(b"A"), model.crc32c(b"s1"), 0xFFFFFFFF])

    def test_query_in_open_batch(self):
        c = Conversation()
        c.login(1)
        c.front(1, t.parse("", "SELEC 1") + t.query("SELECT 1") + t.sync())
        c.back(1, t.error_response("42601", "syntax") + t.ready(), gap=20)
        _, lane, completions = c.run()
        self.assertEqual(completions, [])
        self.assertEqual(lane.counters[model.LOST], 1)

    def test_execute_refused_after_sync(self):
        c = Conversation()
        c.login(1)
        c.front(1, t.parse("", "SELECT 1") + (t.bind("") + t.execute()) * 9 + t.sync() + t.bind("")
                + t.execute())
        c.back(1, t.parse_complete() + (t.bind_complete() + t.command_complete("SELECT 1")) * 9 + t.ready(),
               gap=20)
        c.front(1, t.bind("") + t.execute() + t.sync(), gap=5)
        c.back(1, (t.bind_complete() + t.command_complete("SELECT 1")) * 2 + t.ready(), gap=20)
        _, lane, completions = c.run()
        self.assertEqual(len(completions), 8)
        self.assertEqual(lane.counters[model.REFUSED], 5)

    def test_push_lag(self):
        for gap, refused in ((1, 1), (2, 1), (3, 0)):
            c = Conversation()
            c.login(1)
            c.front(1, t.parse("", "SELECT 1") + (t.bind("") + t.execute()) * 8 + t.bind(""))
            c.back(1, t.parse_complete() + t.bind_complete() + t.command_complete("SELECT 1"), gap=20)
            c.front(1, t.execute(), gap=gap)
            _, lane, _ = c.run()
            self.assertEqual(lane.counters[model.REFUSED], refused, f"gap {gap}")


class Framing(unittest.TestCase):
    def test_ssl_declined(self):
        c = Conversation()
        c.front(1, t.ssl_request(), first=1)
        c.back(1, b"N", gap=5)
        c.front(1, t.startup(), gap=5)
        c.back(1, t.login_response(1, 2), gap=5)
        c.front(1, t.query("SELECT 1"), gap=5)
        c.back(1, t.command_complete("SELECT 1") + t.ready(), gap=5)
        _, lane, completions = c.run()
        self.assertEqual(len(completions), 1)
        self.assertEqual(lane.counters[model.LOST], 0)

    def test_short_length(self):
        c = Conversation()
        c.login(1)
        c.front(1, b"Q\x00\x00\x00\x03")
        _, lane, _ = c.run()
        self.assertEqual(lane.counters[model.LOST], 1)

    def test_low_type_bytes(self):
        # type bytes of the untyped start codes are unknown frontend types
        for kind in (0x00, 0x01, 0x02):
            c = Conversation()
            c.front(9, bytes.fromhex("000000090003000000"), first=1)
            c.back(9, t.authentication_ok())
            c.back(9, t.ready())
            c.front(9, bytes([kind]) + t.int32(4))
            c.front(9, t.query("SELECT 1"))
            c.back(9, t.command_complete("SELECT 1") + t.ready(), gap=20)
            _, lane, completions = c.run()
            self.assertEqual(lane.counters[model.LOST], 1, f"type {kind:#04x}")
            self.assertEqual(lane.counters[model.MESSAGES], 3, f"type {kind:#04x}")
            self.assertEqual(lane.counters[model.PUSHES], 0, f"type {kind:#04x}")
            self.assertEqual(completions, [], f"type {kind:#04x}")

    def test_four_starts(self):
        c = Conversation()
        c.login(1)
        c.front(1, t.flush() * 3 + t.sync() + t.flush() * 3, sizes=[16])
        _, lane, _ = c.run()
        self.assertEqual(lane.counters[model.PUSHES], 1)
        self.assertEqual(lane.counters[model.MESSAGES], 1 + 6 + 7)


if __name__ == "__main__":
    unittest.main()

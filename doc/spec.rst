Query latency engine
====================

The query latency engine measures how long PostgreSQL statements take, as seen on the four 100 GbE mirror
ports of the probe. Upstream TCP reassembly hands us the in-order frontend and backend payload of every
connection in 16-byte beats. Each port feeds one lane partition (``qle_lane``, placed four times as
``u_lane0`` to ``u_lane3``), which splits the byte stream into protocol messages, pairs every request
with the response that completes it, fingerprints the statement text and bins the latency on a log2
scale. The completions go through a crossbar in the top (``qle_top``) to the statistics partition
(``qle_stats``, instance ``u_stats``), which keeps a 16-bin histogram for each of 256 statements.
Statements slower than a programmable threshold also leave a 128-bit record on the slow-query stream.
Software reads everything through an AXI4-Lite slave.

The engine runs on ``clk`` at 1.41 GHz (709 ps). The AXI4-Lite slave runs on ``axi_clk``, which is
``clk`` divided by two outside the engine. There are two revisions of the same design: ``base`` hashes
the exact statement text, and ``final`` normalizes literals before hashing. Both use the same outlines,
pins and macro placement.

The port tables, register maps and word formats are in the interface document. This
document gives the behaviour behind them, then the implementation.


Normal operation
----------------

A client sends a request, the server answers, and the lane measures the time between the two. Take a
simple Query on connection 7 of lane 0::

   frontend  Q 00 00 00 0D "SELECT 1" 00
   backend   T ... D ... C 00 00 00 0D "SELECT 1" 00   Z 00 00 00 05 'I'

The beat that carries the last byte of the Query message pushes an entry onto connection 7's pending
ring, holding the time of that beat, the kind (Query) and the fingerprint, CRC-32C("SELECT 1") =
0x10227010 in the base revision. The RowDescription, DataRow and CommandComplete messages are passed
over, because a Query string can hold several statements and only ReadyForQuery ends it. The beat that
carries the last byte of ReadyForQuery retires the entry, subtracts the two times, and hands a completion
(fingerprint, latency bin, error flag) to one of the lane's completion slots. The crossbar brings it to
bank 0 of the statistics partition (fingerprint bits 2:0 = 000), which finds or allocates the row for the
fingerprint and adds one to that row's counter for the bin.

The extended protocol works the same way, with one entry per Execute. A pipelining client sends Parse,
Bind, Execute, Bind, Execute, Sync in one go. The two Executes push Execute entries and the Sync pushes a
Sync marker. The server answers ParseComplete, BindComplete, DataRows, CommandComplete, BindComplete,
CommandComplete, ReadyForQuery. Each CommandComplete retires the Execute at the head of the ring, and
ReadyForQuery retires the Sync marker, which makes no completion.

Data flows through the engine as follows, per cycle at full rate:

=================================  =====================================  ==================================
Link                               Width                                  Rate
=================================  =====================================  ==================================
ingress, per lane                  145 bits (beat, connection, flags)     one beat
lane to top, completion slots      4 x 38 bits (word and valid)           up to four completions
top column, crossbar               16 slots to 8 banks                    one completion per slot and bank
top to statistics, per bank        37 bits and valid                      one completion
lane to top, slow-query records    128 bits                               one record
top, record stream                 128 bits                               one record
register links                     32 bits each way                       one access at a time
=================================  =====================================  ==================================

A lane takes one beat a cycle, and at ``SLOTS`` = 4 it never stalls on ordinary traffic. A completion
reaches its counter at most 18 cycles after the beat that caused it, when it meets no other completion
for its bank on the way.


Ingress beats and framing
-------------------------

A beat carries 1 to 16 bytes (``ing_bytes``) of one direction (``ing_dir``, 1 for backend) of one
connection (``ing_conn``), byte 0 in bits 7:0. A beat is accepted in a cycle in which ``ing_valid`` and
``ing_ready`` are both 1. Beats of one connection and direction arrive in byte order, and the lane
processes all beats in the order in which they are accepted. The reassembly must deliver a request's last
byte before the first byte of its response, because a response that overtook its request would be paired
with an older entry. A beat with ``ing_bytes`` = 0 carries no bytes, and values above 16 are taken as 16.
``ing_first`` marks the first beat of a new connection. It clears the connection's context, whatever
state it was in.

Each connection has a context of 128 bits: the framer state of each direction, the running hash, the
tracker state and the ring head and tail. The framer follows the standard v3 framing, a type byte and a
4-byte big-endian length that counts itself but not the type byte. Headers may span beats, and up to four
messages can start in one beat (messages are at least 5 bytes long).

Every message takes effect in the beat that carries its last byte, in the order of the messages. Its time
is the time of that beat. A message that makes the connection lost takes effect at the first byte that
shows the fault.

Startup and untyped messages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first frontend bytes of a connection are an untyped message (a 4-byte length and a 4-byte code, no
type byte). The code decides what follows:

========================  ==============  ==========================================================
Untyped message           Code            What follows
========================  ==============  ==========================================================
StartupMessage            0x0003_xxxx     typed messages in both directions
SSLRequest                80877103        one untyped answer byte from the backend
GSSENCRequest             80877104        one untyped answer byte from the backend
CancelRequest             80877102        nothing, the connection ends
anything else             other           the connection is lost
========================  ==============  ==========================================================

After SSLRequest or GSSENCRequest the next backend byte is a single answer byte with no length. If it is
``'N'`` (no encryption), the next frontend message is untyped again, so a client may send GSSENCRequest,
then SSLRequest, then StartupMessage. Any other answer byte (``'S'`` or ``'G'`` start an encrypted
session, and anything else is a fault) makes the connection lost, because we cannot follow encrypted
traffic. A frontend message that arrives before the answer byte is taken as untyped. A StartupMessage
taken so stands, and a later ``'N'`` changes nothing. After CancelRequest the connection becomes lost,
but it is not counted as a lost connection.

Clients send every message of the startup exchange as a TCP segment of its own, and the reassembly
starts a beat at every segment. An untyped message therefore always starts at byte 0 of a beat. TCP may
still cut a message over several segments, so the length and code of an untyped message may span beats,
as the header of a typed message may, and the framer follows them. SSLRequest and
GSSENCRequest are recognized only in a beat of exactly 8 bytes that holds the whole request. Elsewhere
their codes are faults, because the framer has framed them by their length and does not expect an answer
byte. The answer must come alone in a beat of one byte.

Take libpq with ``sslmode=prefer`` against a server without TLS. The frontend sends ``00 00 00 08 04 D2
16 2F`` (SSLRequest), the backend answers the single byte ``4E`` ('N'), and the frontend then sends ``00
00 00 54 00 03 00 00 ...`` (StartupMessage, 84 bytes). A framer that treated only the first message as
untyped would read ``00`` as a type and ``00 00 54 00`` as a length, and would read the backend's 'N'
followed by ``52 00 00 00`` ('R' of the following Authentication message) as a length of 1.38 GB.

Lengths and lost connections
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A length field below 4 (below 8 for an untyped message) or at or above 2^30 is a fault. An untyped
message whose code is not complete in the beat that completes its length must also be shorter than 2^24
bytes, or it is a fault. PostgreSQL refuses a startup packet of more than 10,000 bytes in any case, and
it never sends a message of 1 GB or more, so the limit costs nothing and keeps the remaining-length count
at 30 bits. It also catches a TLS record sent without SSLRequest, whose first four bytes read as a length
of 2^24 or more and whose code is unknown.

A connection is lost after a core reset, after a fault, and after Terminate or CancelRequest. A lost
connection makes no message starts, pushes or pops until a beat with ``ing_first`` arrives for it. The
faults are:

- a length below the minimum or at or above 2^30, or an untyped length of 2^24 or more whose code comes
  in a later beat than the length;
- a message type that the tracker does not know in that direction (the tables in `Entries and
  messages`_), a typed message of type 0x00, 0x01 or 0x02 included;
- an answer other than a lone ``'N'`` after SSLRequest or GSSENCRequest, or an unknown untyped code;
- a Query or FunctionCall sent while an extended-protocol batch is open (after a Parse, Bind or Execute
  and before the next Sync), because a server that is skipping after an error discards it;
- a fourth refused Sync or Query on a blocked connection (see `Full pending ring`_);
- a beat with ``ing_first`` and ``ing_dir`` = 1, because a connection starts with a frontend message.

Each fault adds one to the lane's lost-connection counter. A core reset, Terminate and CancelRequest do
not count. Entries still on the ring of a connection that becomes lost are abandoned without a completion
and without being counted.


Protocol tracker
----------------

Entries and messages
~~~~~~~~~~~~~~~~~~~~

The pending ring of a connection holds up to eight entries in request order. An entry is the start time
(30 bits), the kind (Query, Execute or Sync marker) and the fingerprint (32 bits), 64 bits in all.

====  ==================  ==================================================================
Type  Frontend message    Tracker action
====  ==================  ==================================================================
Q     Query               push a Query entry with the fingerprint of the query string
P     Parse               unnamed statement: the hash becomes that of the query string
B     Bind                note whether it names a statement; if it does, hash the name
E     Execute             push an Execute entry (fingerprint rule below)
S     Sync                push a Sync marker; close the batch
F     FunctionCall        push a Sync marker (its ReadyForQuery retires it)
X     Terminate           the connection ends, as if lost, not counted
D     Describe            ignored
C     Close               ignored
H     Flush               ignored
d     CopyData            ignored
c     CopyDone            ignored
f     CopyFail            ignored
p     password and SASL   ignored
====  ==================  ==================================================================

Parse, Bind and Execute open a batch, and Sync closes it.

====  =======================  ==================================================================
Type  Backend message          Tracker action
====  =======================  ==================================================================
C     CommandComplete          retire the head Execute with error flag 0
I     EmptyQueryResponse       as CommandComplete
s     PortalSuspended          as CommandComplete
E     ErrorResponse            set the error bit; retire the head Execute with error flag 1
Z     ReadyForQuery            retire through the first Query or Sync marker; clear the error bit
====  =======================  ==================================================================

The backend types R, S, K, N, A, v, 1, 2, 3, n, t, T, D, G, H, W, d, c and V are ignored (authentication,
ParameterStatus, BackendKeyData, notices, notifications, protocol version, the Complete messages, NoData,
descriptions, rows, the COPY sub-protocol and FunctionCallResponse). Any other type is a fault. In
detail:

- CommandComplete, EmptyQueryResponse and PortalSuspended retire the head entry if it is an Execute and
  the error bit is clear. The completion has error flag 0. If the head is a Query, a Sync marker, or the
  ring is empty, they are ignored. This is how a multi-statement Query string, whose statements each end
  with a CommandComplete, stays at the head until its ReadyForQuery.
- ErrorResponse sets the connection's error bit. If the bit was clear and the head entry is an Execute,
  that Execute retires with error flag 1. The error may come from the Execute itself or from a Parse or
  Bind before it, which the tracker cannot tell apart, and in either case the statement failed. If the
  head is a Query, the Query stays and will complete with error flag 1. A second ErrorResponse before the
  next ReadyForQuery changes nothing.
- ReadyForQuery retires every entry from the head through the first Query or Sync marker. Executes before
  it make no completion and are counted as skipped (the server skipped them after an error). A Query
  completes with error flag equal to the error bit. A Sync marker retires silently. When the ring holds
  no Query or Sync marker, ReadyForQuery retires every entry as skipped, and if the connection has
  refused Syncs or Queries it takes one of them (see `Full pending ring`_). A ReadyForQuery with an empty
  ring and nothing refused is ignored, which covers the one that ends the startup phase. ReadyForQuery
  always clears the error bit. Its status byte is not read.

Take a pipelined batch with an error in the first Bind. The client sends Parse, Bind, Execute E1, Bind,
Execute E2, Sync, so the ring holds E1, E2, S. The server answers ParseComplete, ErrorResponse,
ReadyForQuery. The ErrorResponse retires E1 with error flag 1, and the ReadyForQuery retires E2 as
skipped and then the Sync marker. With the ring E1, S, E2, S and an error on E1, the first ReadyForQuery
retires only the first Sync marker, and E2 completes normally afterwards. When a Parse or Bind fails
before the client has sent its Execute, the ErrorResponse finds no Execute on the ring, and that Execute
is later retired as skipped, so the error is counted only if the Execute was already on the wire.

Fingerprints
~~~~~~~~~~~~

The fingerprint is the CRC-32C (Castagnoli polynomial 0x1EDC6F41, reflected, initial value 0xFFFFFFFF,
final exclusive-or 0xFFFFFFFF) of the statement text without its terminating NUL. The check value is
CRC-32C("123456789") = 0xE3069283, and the empty string gives 0x00000000. The text is hashed from the
byte after the length field (Query) or from the byte after the statement name's NUL (Parse) up to the
next NUL. A Query or Parse whose text has no NUL inside the message gets a free fingerprint, and the
messages after it are not affected.

The lane keeps no table of prepared statements and its context holds one 32-bit hash, so the Execute rule
is:

- A Parse of the unnamed statement (empty name) sets the hash to the fingerprint of its query string and
  marks the hash as holding the unnamed statement. A Parse of a named statement is not hashed.
- A Bind that names the unnamed statement leaves the hash alone. A Bind that names a statement sets the
  hash to the CRC-32C of the statement name (without the NUL), and marks that the hash no longer holds
  the unnamed statement. A Query does the same with its query string.
- An Execute counts under the hash when the last Bind named a statement, or when the last Bind named the
  unnamed statement and the hash still holds it. Otherwise it counts under the reserved fingerprint
  0xFFFFFFFF. That happens when the hash has been overwritten since the last unnamed Parse, or when the
  connection has had no unnamed Parse yet. An Execute with no Bind before it is taken as one of the
  unnamed statement.

Two context bits carry this: one records that the last Bind named a statement, the other that a named
Bind or a Query overwrote the unnamed statement's hash. Take Parse of unnamed text A, Bind unnamed,
Execute, Bind "s1", Execute, Bind unnamed, Execute. The three Executes count under CRC-32C(A),
CRC-32C("s1") and 0xFFFFFFFF. Real text that hashes to 0xFFFFFFFF shares its row with these Executes,
which we accept. Clients that use named statements (pgjdbc after five uses, pgx by default) therefore
count each statement under its name, and a statement name used for different texts on different
connections is counted as one statement.

In the final revision, quoted strings and numeric literals each hash as one placeholder byte before the
CRC, so statements that differ only in constants share a fingerprint. That is described in `Revisions`_.

Full pending ring
~~~~~~~~~~~~~~~~~

A ring holds eight entries. A push that finds eight entries is refused, and so is every later push of
that connection until the connection has caught up. We can neither drop just the refused entry, which
would pair the next completion with the wrong entry, nor make the connection lost, which would leave a
pooled connection unmeasured for days, nor stall ingress, because the responses that would free the ring
come through the same port.

The rule is:

- A refused push (Query, Execute or Sync marker) adds one to the lane's refused-push counter and blocks
  the connection. A blocked connection refuses every push.
- The connection counts its refused Syncs and Queries (which includes FunctionCall), up to three. A
  fourth makes the connection lost, and is counted both as a refused push and as a lost connection.
- While blocked, responses retire the entries that are on the ring as usual. Completion messages that
  find an empty ring are ignored. A ReadyForQuery that finds no Query or Sync marker on the ring takes
  one refused Sync or Query off the count.
- The block ends when the count returns to zero and no Execute has been refused since the last refused
  Sync or Query. An Execute refused after a refused Sync keeps the connection blocked until that
  Execute's own Sync has been refused and answered.

Take a client that pipelines ten Bind and Execute pairs and then a Sync on an idle connection. Executes 1
to 8 fill the ring, Execute 9 is refused and blocks the connection, Execute 10 and the Sync are refused,
and the count is 1. The server answers ten CommandCompletes and a ReadyForQuery. The first eight retire
Executes 1 to 8, the next two find the ring empty and are ignored, and the ReadyForQuery takes the count
to zero and unblocks the connection. The next batch is measured normally, and three pushes are counted as
refused.

Pushes and pops of one connection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A push is decided in the tracker stage and a pop two stages later, so a push judges a full ring by the
head of the cycle before. The visible rule is exact: a push sees the pops, and the unblocking by a
ReadyForQuery, of every backend beat of the same connection that was accepted at least three cycles
before the push's own beat. It does not see those of backend beats accepted one or two cycles before it.
The check for a fourth refused Sync or Query sees the count in the same way, so it can find the count one
too high when a ReadyForQuery was accepted one or two cycles before. A beat with ``ing_first`` clears the
ring, and every later push sees the cleared ring. A pop sees every push of every earlier beat. Every
other effect of a beat is seen by every later beat of the connection.

So a frontend beat accepted one or two cycles after a backend beat that freed the ring can still be
refused. The reference model applies the rule with the acceptance cycles that the testbench gives it.
Traffic that keeps three cycles between a backend beat and the next frontend beat of the same connection
gives exactly the outcome of plain message order.

This holds at ``SLOTS`` = 4, where no beat takes more than one cycle. At ``SLOTS`` below 4 the lag counts
pipeline steps, and a two-cycle beat adds one.


Time, latency and bins
----------------------

Each lane has a 45-bit cycle counter. It is held at zero while the lane is in reset or clearing its
contexts, so it reads 0 in the first cycle in which ``ing_ready`` is high after a core reset, and then
counts every cycle. The timestamp of a beat is bits ``ts_shift``\ +29 to ``ts_shift`` of the counter in
the cycle in which the beat is accepted, so one latency unit is 2^ts_shift cycles. ``ts_shift`` is a lane
register field of 4 bits, reset to 11 (``TS_SHIFT_RESET``), which gives a unit of 1.452 us and a range of
2^30 units, 26 minutes. A testbench can set 0 to count cycles.

A pushed entry keeps the timestamp of the beat that carries its message's last byte, and so does the
retiring message. The latency is the difference modulo 2^30::

   latency = (end - start) mod 2^30

The log2 bin of a latency L in units is 0 for L = 0 and 1, floor(log2 L) for L from 2 to 2^15 - 1 (so bin
k holds 2^k to 2^(k+1) - 1), and 15 for every L from 2^15 up, which is open-ended. At the reset value bin
15 starts at 47.6 ms.

Writing the lane's timestamp register sets counter bits ``ts_shift``\ +29 to ``ts_shift`` to the value
written and clears every other counter bit. It serves to align the lanes and to test the sweep below. A
change of ``ts_shift`` or of the timestamp makes the latency of entries pending across it meaningless,
but the pairing is unaffected. Software changes them while the lane is quiet.

Sweep of old entries
~~~~~~~~~~~~~~~~~~~~

A 30-bit start time wraps: at ``ts_shift`` 4 the range is 12.2 s, and a statement waiting one range plus
1 ms would be binned as 1 ms and make no slow-query record. So each lane sweeps its rings. The sweep
visits connections 0 to 255 in turn, reads the eight entries of one connection in an idle cycle, and in a
later idle cycle writes back every entry whose start time is older than half the range (2^29 units) with
its start time moved up to exactly half the range before the current time. The write of an entry is
cancelled if a push wrote that entry between the sweep's read and write. Entries that are not live are
swept too, which does no harm.

A cycle is idle when no beat is in the ring stage (W4), which happens exactly when no beat was accepted
in the corresponding earlier cycle. When 16,384 cycles pass without an idle cycle, the lane holds
``ing_ready`` low for one cycle to make one. The count restarts only when that cycle reaches W4, so under
full load W4 sees one idle cycle in 16,390. A full sweep therefore takes at most 512 idle cycles and at
most 512 x 16,390 = 8.4 million cycles (6 ms). A quarter of the range is 2^28 units, at least 2^28 cycles
(190 ms at ``ts_shift`` 0), so every entry is visited at least once in every quarter of the range
whatever ``ts_shift`` is. An entry older than half the range is caught before it is older than three
quarters, so its age never wraps, and it completes in bin 15 with a latency between 2^29 and 2^30 - 1.
The forced idle cycle costs one beat in 16,390, which leaves the sustained rate at 22.566 bytes per ns.


Completions and slow-query records
----------------------------------

Each retired Query or Execute (not a skipped Execute or a Sync marker) makes a completion word: the
fingerprint, the latency bin and the error flag. The lane hands its completions to the ``SLOTS`` slots
round-robin: a pointer names the slot for the next completion, the completions of a beat go to
consecutive slots in message order, and the pointer moves on past the last one used. It starts at slot 0
after a core reset. A beat makes at most four completions, one per message that ends in it.

Each slot has a buffer of four entries, and presents its oldest entry on ``cmp_req_*``. The lane stops
taking beats into C1 while any slot holds two entries or more, and ``ing_ready`` falls when the ingress
register is full. Six beats are already past the ingress register at that point, so a completion can
still find its slot full. It is then dropped and counted in DROPPED_COMPLETIONS, never written over an
entry. That needs beats ending two or more short completing messages each while a bank is blocked, and
with at most one completion a beat no completion is ever dropped.

A completion whose latency is at least the lane's slow-query threshold (in latency units, 0 disables)
also makes a slow-query record. The record holds the connection, fingerprint, latency, start timestamp,
bin, kind and error flag, and the top fills in the lane number. Records enter a lane FIFO of four entries
in message order. A record that finds the FIFO full is dropped and counted, so records never stall
ingress. The FIFO takes up to four records a cycle. With ``rec_ready`` held high and at most one slow
completion in four cycles per lane, no record is dropped.


Statistics
----------

The statistics partition has eight banks, and a completion goes to bank (fingerprint bits 2:0). Each bank
keeps 32 fingerprints in flops, each with a valid bit (bits 2:0 need no storage), and 512 counters of 32
bits, row r and bin b, in two two-port 128x64 regfiles, two counters to a 64-bit word. It also has an
overflow row of 16 counters and a count of error completions, both in flops.

A completion entering a bank is matched against the valid fingerprints in one cycle. On a hit, the row's
counter for the completion's bin adds one. On a miss, the lowest-numbered free row is allocated (rows
fill in the order 0 to 31, since nothing frees a row but a reset or a clear) and counts the completion.
Allocation leaves the row's counters as they are, so a value written to a free row's counter is counted
on. The new fingerprint is matched by the very next completion. When all 32 rows are taken, the completion
counts in the overflow row's counter for its bin. A fingerprint therefore has all its completions in one
row or all in the overflow row. Every completion with error flag 1 also adds one to the bank's error
count. Every counter saturates at 2^32 - 1.

The counter update is read, add and write over three cycles. Every earlier update whose write is not yet
visible at a later update's read is forwarded to it, the write stage and a last-written word register
included, so the same counter or word can be updated on consecutive cycles or with one idle or readout
cycle between. The regfile returns the old word on a read of the address being written in the same cycle,
which is why the last-written word register is needed.

A register access to a bank, read or write, goes down the same pipeline as a token in place of one
completion, so it takes one cycle from the update stream and is ordered exactly with the completions. A
counter read returns every completion the bank accepted before the token and none after. Reading never
clears. A write to a counter sets it, which lets a test reach saturation, and a write to a bank's CONTROL
register clears that bank (rows, counters, overflow row and error count) in 128 cycles, as the clear
after reset does.


Top
---

Crossbar
~~~~~~~~

The crossbar connects the 4 x ``SLOTS`` lane slots to the eight banks. Each bank has a round-robin
arbiter at its own height in the top column, which chooses among the slots whose oldest completion is for
that bank. A slot whose oldest completion waits for a busy bank waits with it. The guarantees are:

- every completion that enters a slot is counted exactly once;
- a slot's completions reach their banks in the order the slot received them;
- a slot can retire one completion every cycle, and a bank takes one every cycle in which it
  acknowledges;
- a slot that requests a bank is granted within 16 of that bank's grants.

The order among completions of different slots, including two completions of one lane's beat, is free.
Counting is commutative, so it changes no counter, only which row a new fingerprint gets and which
fingerprints land in the overflow row of a full bank.

Each slot lands in a two-entry buffer in the top, and the slot's acknowledge is a flop that says the
landing buffer will have room after this edge. So the acknowledge never depends on the bank of the lane's
next word, and a slot moves one word every cycle without a dead cycle or a double grant. The bank's
arbiter takes the heads of the landing buffers and closes its grant loop in one cycle.

AXI4-Lite slave and register links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave takes one read and one write at a time, decodes the address, and answers top registers itself.
For lane and statistics registers it drives a register link on ``clk``, one access at a time, and when a
read and a write are both waiting to start, the write goes first. Its acceptance rules, strobes and
responses are given in the interface document.

The record merge takes the lanes' slow-query records round-robin, one a cycle, to ``rec_*``. When the
stream stalls it stops acknowledging the lanes, and their FIFOs fill and drop.


Resets and clocks
-----------------

Each reset input passes a two-flop synchronizer (``qle_sync``) on its own clock, then a distribution
stage of one flop to each partition or block. All flops use synchronous reset.

============================  ===========================================================  ==========
What                          Core reset (``rst_n``)                                       AXI reset
============================  ===========================================================  ==========
Lane contexts                 every connection lost (128-cycle clear afterwards)           kept
Rings, regfile contents       left; nothing reads them before they are rewritten           kept
Lane registers and counters   reset values (``ts_shift`` 11, threshold 0, counters 0)      kept
Statistics                    rows, counters, overflow rows, error counts cleared (128)    kept
Crossbar, FIFOs, merge        emptied                                                      kept
Top core registers            records-sent count 0                                         kept
Register link master          idle, its outstanding access dropped                         kept
AXI slave and its registers   accepted access completes with SLVERR                        reset
============================  ===========================================================  ==========

While a domain is in reset, or clearing memories after it, no port behind it accepts a transfer:
``ing_ready`` is low, the banks hold ``bank_req_ack`` low, the partitions hold ``reg_req_ack`` low, and
the AXI slave holds its ready outputs, ``bvalid`` and ``rvalid`` low from the edges given in `Minimum
reset lengths`_. The core reset reaches the lanes' ingress at the fifth edge after ``rst_n`` falls, and
beats accepted until then are discarded with the rest of the pipeline.

During a core reset the AXI slave still answers. Accesses to lane, statistics and core-domain top
registers complete with SLVERR and no effect, and the ID, status and scratch registers answer normally.
An access outstanding on a register link when the core reset arrives completes with SLVERR. A write that
had already reached its partition may have taken effect, and the reset then clears it.

An AXI reset abandons the access in progress. Its write may or may not take effect. The link master on
the core side keeps its outstanding flag through an AXI reset and drops the response when it comes, so
the next access cannot take it. The next access starts after that response.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Every flop with a reset clears at the first edge at which its reset is asserted, and clock gates are
enabled during reset. What sets the minimum length is the pipeline that carries the reset to the ports. A
reset must still be asserted at its pin when it reaches the last flop before each port, or a transfer
offered in the first cycle after it ends is accepted by logic that is about to be reset, and lost.

``rst_n`` must be low for at least 5 ``clk`` cycles. It passes two synchronizer flops, the distribution
flop and the lane's own input flop before it reaches the flop that drives ``ing_ready``, so the fifth
edge at which ``rst_n`` is low is the one that lowers ``ing_ready``. With a shorter pulse, ``ing_ready``
is still high in the first cycle after ``rst_n`` rises and a beat offered there is lost. The other ports
are reached sooner (``rec_valid`` and the register links at the fourth edge), and 5 cycles hold at least
two ``axi_clk`` edges, so the AXI side sees every core reset.

``axi_rst_n`` must be low for at least 4 ``axi_clk`` cycles. It passes two synchronizer flops and the
distribution flop, so the fourth ``axi_clk`` edge at which it is low resets the slave's ready flops.
``bvalid`` and ``rvalid`` are 0 from the first such edge, because the slave also clears them from the pin
itself, timed on ``axi_clk``, and the synchronized reset keeps them clear until its release. With
a pin low for 3 cycles, ``s_axi_arready`` is still high in the first cycle after release, and a read
offered there is accepted at the edge that resets the slave. The core side sees the AXI reset as its
request level falling for at least two ``clk`` edges.

Both resets together need nothing more, and they may be released in either order. After ``rst_n`` rises
the lanes raise ``ing_ready`` and the banks their acknowledges within 136 ``clk`` cycles (3 for the
synchronizer and distribution, 1 in the partition, 128 for the clear and the pipeline around it), and
STATUS bit 0 rises at the 136th. After ``axi_rst_n`` rises, ``s_axi_arready`` rises in the fifth
``axi_clk`` cycle, so an access offered at once is accepted at the end of that cycle.

Clocks
~~~~~~

``clk`` is 709 ps. ``axi_clk`` is 1418 ps, made from ``clk`` by the chip's clock controller and entering
on its own pin, so each rising edge of ``axi_clk`` coincides with every second rising edge of ``clk``.
The engine does not rely on which of the two ``clk`` edges that is. Paths between the two clocks are
timed as synchronous, and the AXI side of the crossing holds each value for a full ``axi_clk`` cycle, so
no pulse of one ``clk`` cycle is lost. The integration notes give the skew allowed between the two at our
pins.


Throughput and latency
----------------------

At ``SLOTS`` = 4 a lane takes one beat every cycle, 16 bytes in 709 ps or 22.57 bytes per ns, except for
the sweep's forced idle cycle and back pressure from busy banks. The lane lowers ``ing_ready`` only in
reset and clearing, in the forced idle cycle, and when its ingress register is full because beats are
held back while a slot holds two entries or more. With its banks free, a slot empties one entry a cycle,
so traffic that gives each slot at most one completion in four cycles never sees ``ing_ready`` low. The
testbench figure ``lane_bytes_per_ns`` is 16 times the beats accepted, over the cycles with ``ing_valid``
high times the period, for the slowest lane. The goal is 22.56.

The update latency counts from the cycle in which the beat carrying the completing message's last byte is
accepted to the cycle in which the counter word is written, without contention. The plan was 7 cycles in
the lane, 3 in the crossbar and 5 in the bank. The lane has since gained a stage (C3, below), so the
budget is 8, 3 and 5, 16 in all, against the goal of 18. The testbench sees it through readout. It finds
the smallest delay D from the beat's acceptance to the acceptance of an AXI read that counts the
completion. An AXI read accepted in cycle t counts the completions its bank accepted up to cycle t + 3,
and the bank writes a counter 5 cycles after it accepts the completion, so the update latency is D + 8,
and the testbench prints that as ``update_latency_cycles``.


Lane pipeline
-------------

The lane is a nine-stage pipeline that takes one beat a cycle and never stalls after the ingress
register. Every piece of per-connection state closes its own one-cycle loop in one stage, and later beats
of the same connection, a few cycles behind, take the values still in flight by bypass.

=====  ========================================================================================
Stage  Work
=====  ========================================================================================
I0     ingress register and skid buffer; ``ing_ready`` from a flop; for every byte position, the
       next start as if a message began there
C1     context read (two regfiles of the connection's pair); the chains of starts followed from
       every possible first offset, with their outgoing carries
C2     context with bypass; framer carry loop (select among the 16 prepared results), and the
       chosen chain registered
C3     starts with their types, message ends and faults of the beat; the context word for T3;
       which beats ahead belong to the same connection
T3     tracker, one composed step for all messages of the beat; CRC-32C of every text that starts
       in the beat; pushes, ring tail, backend events; ring read address for a backend beat
W4     open text and running hash picked, padding taken off the texts, push fingerprints; ring
       entries of a backend beat read and ordered from the tail
R5     pop decision from the entry kinds, ring head; latency of every entry; context write; pushes
       written to the ring SRAMs at the end of the stage
B6     log2 bin and slow-query compare; completion words and records in message order
O7     completion slot buffers and the slow-record FIFO; outputs from flops
=====  ========================================================================================

The framer cannot chase up to four message pointers in one cycle (about 232 ps a hop at the slow corner,
930 ps for four), so I0 and C1 work out the whole beat for every possible first offset, the loop in C2
only turns the incoming carry into an offset and selects, and C3 unpacks the chosen result. The plan had
C3's work in C2, and the first placement found that loop 28 cells deep, so it was split. The tracker
composes its per-message steps into one table in the same way, and CRC-32C is linear, so the contribution
of a beat's bytes is formed before the hash loop and the loop is one exclusive-or with a shifted running
value.

A frontend beat writes its pushes at the end of R5 to consecutive ring SRAMs (slot k of every connection
lives in SRAM k, addressed by connection), so the up to four pushes of a beat never share an SRAM. A
backend beat reads all eight SRAMs at the end of T3, so R5 sees the kind of every entry and a
ReadyForQuery after an error can retire up to eight entries at once. One port per SRAM is enough.

Context word
~~~~~~~~~~~~

The 128-bit context lives in two regfiles of a pair: connections 0 to 127 in one pair, 128 to 255 in the
other, with the low 64 bits in one regfile of the pair and the high 64 in the other, so one read gives
the whole word. After a core reset the lane writes every word with the lost state in 128 cycles, the two
pairs in parallel.

=========  =================  ====  ==========================================================
Bits       Field              Size  Content
=========  =================  ====  ==========================================================
32:0       frontend framer    33    state (body, header bytes seen, untyped next) and a 30-bit
                                    count of bytes to come, or the partial header
65:33      backend framer     33    the same, with "answer byte next" instead of "untyped next"
97:66      hash               32    running CRC-32C register, or the unnamed statement's hash
98         lost               1     the connection is lost (set by the clear after reset)
107:99     tracker            9     frontend message state (4), backend message class (2), last
                                    Bind named, hash holds the unnamed statement, batch open
111:108    ring tail          4     index and wrap bit, written in T3
115:112    ring head          4     index and wrap bit, written in R5
117:116    refused            2     refused Syncs and Queries, counting up modulo 4, in T3
118        Execute refused    1     an Execute was refused since the last refused Sync or Query
120:119    answered           2     ReadyForQuery answers to refused ones, modulo 4, in R5
121        error              1     ErrorResponse seen since the last ReadyForQuery, in R5
127:122    free               6     quote state of the final revision
=========  =================  ====  ==========================================================

The outstanding refused count is refused minus answered, modulo 4, so each of the two stages that change
it owns its own field and neither waits for the other. A beat with ``ing_first`` sets every field but the
framer fields to zero.

Where the lane's RTL lays the fields out differently, its package is the reference.

Latency budget
~~~~~~~~~~~~~~

=============================================  ======  ======
Path                                           Cycles  Total
=============================================  ======  ======
lane, ingress port to slot output flop         8       8
crossbar, lane slot to bank input              3       11
bank, input register to counter write          5       16
margin against the goal                        2       18
=============================================  ======  ======

The ingress register is the lane's first stage and the bank input register the bank's first, so no cycle
is counted twice. At ``SLOTS`` = 2 an extended-protocol response that opens with three starts in one beat
takes two cycles, which delays the beats behind it and can take the latency past 18 cycles. Below 4 the
throughput and latency goals are expected to fail on such traffic.


Statistics pipeline
-------------------

======  ============================================================================================
Stage   Work
======  ============================================================================================
B1      bank input register
B2      match against 32 fingerprints, allocate on a miss; overflow-row selection; error count
B3      regfile read of the counter word (two counters)
B4      add one to the selected half, saturating, with forwarding from B5 and the last-written word
B5      regfile write; the overflow row's counter is written here from flops
======  ============================================================================================

A register access takes a completion's place in B2 for one cycle, reads or writes in B3 to B5 like an
update, and answers from B5 with the forwarded value. A clear writes zero to every word of both regfiles
in 128 cycles, clears the valid bits, the overflow row and the error count, and holds ``bank_req_ack``
and ``reg_req_ack`` low meanwhile.


Top pipeline
------------

A completion takes three edges through the top: from the lane's slot flops into the slot's two-entry
landing buffer, from the landing head through the bank's round-robin arbiter into a two-entry bank
buffer, and from there into the bank's input register. The arbiter grants only when its bank buffer will
have room, so ``bank_req_ack`` only pops that buffer. The landing buffers and the arbiters stand
together, because the path from a landing head through the arbiter back to the landing buffer's pop is
one cycle.

The AXI4-Lite slave and the core side talk over a four-phase level handshake. The slave raises its
request level from an ``axi_clk`` flop in the edge that accepts the access, and the core side starts the
link on the next ``clk`` edge, so an accepted read is on the link two ``clk`` cycles later. The answer
comes back in ``clk`` flops that hold until the slave lowers its request. Neither side relies on which
``clk`` edge ``axi_clk`` rises with. The record merge acknowledges one lane a cycle, round-robin, into a
two-entry output buffer that drives ``rec_*``, because its registered acknowledge needs room for a record
that arrives while the stream stalls.


Floorplan
---------

Sizes were planned at 0.13 um2 a cell with scan and repair, and in the statistics partition from its flop
count (SDFHx1, 0.3645 um2 each) plus logic at 0.10 um2 a cell. Utilization is standard-cell area over the
core less the macros and their 2 um halos. Every outline keeps a 2.16 um margin between die and core on
the partitions (1.08 um on the top), and every origin sits on the 0.048 um M4 and M5 track pitch so that
partition pins land on the top's tracks.

=========  ===============  =================  ==================  ==============  =====================
Level      Plan (um)        Die as built (um)  Macros (um2)        Cell area um2   Utilization
=========  ===============  =================  ==================  ==============  =====================
qle_lane   about 200 x 100  204.12 x 131.76    12, 6,741           6,500 planned   61% base, 66% final
qle_stats  about 55 x 420   54.27 x 419.04     16, 4,494           10,200 planned  66%
qle_top    about 300 x 450  303.12 x 546.48    partitions          2,600 planned   see below
=========  ===============  =================  ==================  ==============  =====================

The first synthesis came to 44,809 cells in the lane, 41,699 in the statistics partition and 10,281 in
the top, all far below the machine's 110,000 a level, so ``SLOTS`` stays 4. The figures of the first
placements below rest on the kit's typical-only SRAM views and are estimates.

Lane
~~~~

Data flows west to east, from the ingress pins to the completion and record pins. The core is 199.8 x
127.44 um. The four context regfiles (8.36 x 33.6 um) sit in the west half, one pair flush with the north
edge (connections 0 to 127) and one with the south edge (128 to 255). In each pair the western regfile is
mirrored, with its pins facing east, and the eastern one upright, with its pins facing west, so the two
face each other across 40 um of framer logic, 20 um and 68 um from the core's west edge.

The eight ring SRAMs (16.72 x 42.0 um) stand in two rows of four on the north and south edges of the east
half, near W4 and R5. In each row two facing pairs, a mirrored and an upright SRAM, share an 8 um pin
channel, and the pairs stand back to back, so a row is 4 x 16.72 + 2 x 8 = 82.9 um long and ends 10 um
short of the east pin edge. The band between the rows is 127.44 - 2 x 42.0 = 43.4 um tall and carries the
pipeline's wiring from west to east. Macros are flush with the core edge and never rotated.

The outline was set at RTL freeze. The first placement of the base revision had 49,566 cells in 7,241 um2,
62% of the first core (103.68 um tall). Restructuring the lane for the clock (more logic computed ahead of
the late selects in T3, W4 and R5) and the repair that placement adds brought the base to about 62,900
synthesized cells and 9,840 um2 placed, 84% of that core. The final revision's normalizer, synthesized
from its patch in ``eco/``, adds 2 to 4% of cell area, and the tree, hold repair and routing add about 5%
more. The core was made 23.76 um taller (11 rows), so the free area grows from 11,662 to 16,409 um2 and
the final revision lands near 65% after routing with the base near 62%. Widening the core by 44.93 um
for the same area was tried first. It lengthened the wires from the framer to the back half, and
placement missed setup by 44 ps (by 20 ps with a denser placement target), where the taller core met
it with 10 ps to spare, because the extra height goes to the band between the ring SRAM rows and the
west to east distances stay as they were.

The plan took the final revision's growth at about 8%, and the routed layouts of a757a1b measured 3.8%,
so the final revision stays under the 66% that the requirements fix this outline for. Three smaller
outlines were laid out (a core 3.456 um narrower, the same with useful skew in the tree, and a core
2.16 um lower) and reached 66.3 to 66.9%, but each missed setup or hold in the final revision, the
lowest on the paths from ``ing_valid`` whose window must hold both its adder path into ``ing_ready``
and its direct one (``runs/qle_lane_outline.rst``). The outline stays, and the final revision's 66% is
an open item.

We hold each partition's final layout to a band of utilization: the statistics partition and the lane's
final revision between 64 and 68%, and the lane's base revision between 58 and 64%.

The ingress pins (145) spread along the west edge. The east edge carries the completion slots (4 x 38 + 4
= 156 pins), the slow-record link (130), the register links (77) and ``clk`` at mid-height, the same spot
in every lane so that the top's clock trunk taps all four alike. Pins are on M4 and M5.

Statistics
~~~~~~~~~~

The core is 49.95 x 414.72 um, cut into eight bank slices of 51.84 um stacked from bank 0 in the south to
bank 7 in the north, so each bank's ``bank_req_*`` pins sit on the west edge at its own height, facing
the crossbar. A slice cannot stack two regfiles (2 x 33.6 = 67.2 um), so a bank's two regfiles stand side
by side, upright, on the east edge at mid-height of the slice, with a 6 um pin channel between them: 2 x
8.36 + 6 = 22.7 um of the width. The fingerprint table, the overflow row and the pipeline fill the west
27 um of the slice and the space above and below the regfiles.

The requirements fix 8 x (32 x 30 + 16 x 32) = 11,776 flops, 4,292 um2 of SDFHx1, and the plan put the
whole partition at about 10,200 um2 for 68,000 cells. Synthesis gave fewer cells (41,699, with 14,372
registers), so the core was narrowed from 55 um to 50 um to keep the utilization up: the first placement
has 8,958 um2 of cells at 64.5% before the clock tree. The register link pins sit at the north end,
facing the AXI4-Lite side of the top.

Top
~~~

=====================  ====================  ====================  ========================================
Region                 x (um)                y (um)                Content
=====================  ====================  ====================  ========================================
west strip             1.08 to 6.48          whole height          ingress port buffers
lanes 0 to 3           6.48 to 210.60        2.16 + 136.80 n       ``u_lane0`` south to ``u_lane3`` north
top column             215.64 to 241.56      whole height          crossbar (y 203.7 to 281.0), record
                                                                   merge (y 308.2 to 324.7), clock trunk
statistics             246.62 to 300.89      2.16 to 421.20        ``u_stats``
north strip            246.62 to 302.02      426.24 to 545.40      AXI4-Lite slave, register bridge and
                                                                   statistics link
=====================  ====================  ====================  ========================================

The die is 1.08 + 5.40 + 204.12 + 5.04 + 25.92 + 5.06 + 54.27 + 1.15 + 1.08 = 303.12 um wide, and 2.16 +
4 x 131.76 + 3 x 5.04 + 2.16 = 546.48 um tall, set by the lane stack since the lane outline grew at RTL
freeze. The crossbar and merge ranges in the table are the ones that the placement scripts derive from
the pins each region talks to and from its cell area. All channels are plain 5.04 um channels, within the 10 um
allowed, with hard placement blockages so that they carry wires only. The ingress pins are on the west
edge, each at exactly its lane pin's height, AXI4-Lite and ``axi_clk`` on the north edge over the north
strip, the record stream on the east edge at its north end, and ``clk``, ``rst_n`` and scan on the south
edge under the column.

The crossbar region is centred on the mean height of the lane and bank pins it talks to. Each lane's four
slots bring 4 x 38 wires to it, and each bank buffer sends 38 back out to its bank's height. At the
busiest cut the two lower lanes' 304 wires and four banks' 152 cross, about 460 wires with the
acknowledges. The column's 25.9 um width gives about 720 vertical tracks on M3 (36 nm pitch), 540 on M5
(48 nm) and 400 on M7 (64 nm), so the crossbar takes under 30% of them. The acknowledge registers towards
the lanes are left free of the region so that they move towards their lanes.

The plan put the record merge in the north strip. A trial global route with it there failed, because
1,448 nets had to enter the strip through the 24 um gap beside the column. In the column only its 130
output wires cross into the strip, so the merge sits in the column above the crossbar. The north strip's
height is set by the lane stack, and it holds only the AXI4-Lite slave, the register bridge and the
statistics link.

The top's own cells (2,152 um2 at the first placement) have the column and the two strips, about 15,000
um2, so they stand at about 14%, which leaves the column's tracks to the crossbar. Partitions route M1 to
M6. The top routes M1 to M7, and over the partitions on M7 only. M8 and M9 carry the top's power mesh.


Port budgets of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every link between a partition and the top is registered on both sides, so a link path runs from a flop
in one level to a flop in the other in one cycle. The 709 ps period less the 21 ps setup uncertainty
leaves 688 ps. The partition keeps 275 ps between its flop and its pin, for the clock-to-output, a fan-out
buffer and the wire to the pin edge, and gives 413 ps to the other side, which covers the channel, the
column's wires and repeaters and the top's flop. Each partition's constraints therefore set 413 ps of
input and output delay on its link, reset and scan pins, against the mean clock arrival at its
registers. The least delay is 0 on those pins, because the flops and buffers on the other side give hold
there.

A lane's ingress pins come from the top's ports through the port buffers in the west strip, with no flop
between, so the lane sees the reassembly block's 285 ps plus 35 ps for that buffer and its wire, 320 ps,
and a least delay of 0. Those figures count from the lane's own mean clock arrival, which the top's
timing does not share: the lanes higher in the stack are clocked later than the mean of all registers
(at FF, lane 3's registers 12 ps after it and lane 0's 18 ps before it), and the 5% derates apply to the
top's part of the lane's clock path, up to 171 ps at the lane's clock pin at FF, where the lane alone
sees none. For the ingress pins whose every check is a flop's, the lane's timing views carry that check
to the top, whose timing and repair see the real window, and flat timing confirms them. ``ing_valid``
also enables the ingress slot clock gates, a check that the views do not carry, so the lane takes the
real window of that pin itself. It is measured rather than summed: the flat view of the top and the
lane alone, under its own constraints, time every endpoint that the ingress ports reach, and the
largest difference in slack at each corner widens the lane's window (``make ingress-window``). On the
layouts of both revisions before the change, ``ing_valid`` arrived up to 37 ps later than 320 ps at SS
and up to 31 ps earlier than the mean at FF, where a hold buffer of the top's still delayed it on lane
3. The lane's constraints take -50 ps to 360 ps on ``ing_valid``, which also covers the one hold buffer
(13 ps at FF) that the top no longer needs on that pin once the lane holds the window itself.
``ing_ready`` keeps 0 to 320 ps. In the statistics partition ``bank_req_val[7:0]`` and ``reg_req_val``
also enable clock gates straight from the pins, nine checks that the partition's timing views do not
carry to the top's sign-off, so the project's flat timing names these nine enables and fails if any is
missing, untimed or negative at either corner.

The completion and record acknowledges (``cmp_req_ack``, ``slow_req_ack``) are link inputs too, but each
fans out inside the lane to every entry of its four-entry buffer, and the flops that drive them stand in
the top column beside the lane's east edge. In the flat view of the final layouts of a757a1b they reached
every lane 66 ps or more ahead of the 413 ps budget (lane 0's ``slow_req_ack``: 71.2 ps of slack flat,
4.6 ps in the lane alone), while the lane alone missed by 0.2 ps on those paths once its outline was
narrowed. The lane therefore takes 373 ps on them and keeps 40 of the 66 ps; the top's timing reads the
lane's real pin-to-flop delays through its views either way, and flat timing checks the whole path.


Power grid
----------

The static IR-drop limit is 3% per rail, split as 2.2% in the top and 0.8% in each partition, because a
cell in a partition sees the drop of both levels. The drop is analysed at the typical corner, where 0.7 V
makes these 21, 15.4 and 5.6 mV. The SRAMs are
taken at 2.5 mW per 256x64 and 2.0 mW per 128x64, 28 mW in a lane and 32 mW in the statistics partition.

Inside the partitions the grid is M1 and M2 rails and M5 and M6 straps every 5.4 um, and the M5 straps
reach the macros' power pins on M4. The top has the same rows, M7 straps 0.544 um wide every 5.4 um a
rail, which join the partitions' M6 straps, and M8 (horizontal) and M9 (vertical) straps 1.92 um wide
every 6.25 um a rail. One M7 pair straddles the lanes' centre line, a VSS strap 0.32 um west of it and
a VDD strap 0.32 um east. The grid is fed from 77 VDD and 77 VSS bumps on M9 in rows 50 um apart. Each
rail's bumps stand in columns on its own M9 straps. A VDD and a VSS column stand on the straps nearest
each partition's centre line (x 106.08 and 109.205 um for the lanes, 274.83 and 271.705 um for the
statistics partition), one more pair near the west edge, and filling pairs keep the columns at most
50 um apart. Each VSS bump lies on the VSS strap beside its VDD column, 25 um north of a VDD row, so
bumps of the two rails are at least 25.2 um apart (9 um between 16 um pads).

The grid was sized with an estimate of the top's static drop at the typical corner, with assumed
partition power (the SRAM power above plus 1 uW a planned cell, 416 mW in all). Going from 50 um to 12.5
um straps on M8 and M9 and from 10.8 um to 5.4 um on M7 took the drop from 11% to 1.50% on VDD and 1.57%
on VSS, under the top's 2.2%. The partitions' own drop comes on top of it and is checked against their
0.8% at each level. These figures rest on assumed power and typical SRAM models and are estimates.

Once the partitions had their own sign-off power (110 mW a lane, 160 mW for the statistics partition,
600 mW in all), the same estimate with the kit's sheet resistance on M8 and M9 (0.4 ohm a square, where
the first estimate had taken the extraction rules' 0.0084) read 2.66% on VDD at the statistics
partition's east edge, 35 um beyond the last column of VDD bumps. M8 and M9 then went to straps of
1.92 um (their width limit is 2 um) every 6.25 um a rail, and the estimate read 0.84% on VDD and 0.61%
on VSS.

The sign-off's drop analysis draws each partition's whole current into its M6 supply pins along the
partition's centre line, so a lane's 157 mA enters its 24 VDD straps at x 108.54 um. On that grid it
read 3.42% on VDD and 4.15% on VSS at the lanes' centre. Nearly all of it was local: the current ran
2.2 to 3.2 um along each thin M6 pin strap to the nearest M7 strap, and the nearest VSS bumps stood 18
um off the line. With the M7 pair and the bump columns above, the sign-off reads 1.56% on VDD and 1.47%
on VSS on the layout of commit dc63307. The estimate with each partition's power spread over its area, which stays as a check of the
project's own, reads 0.56% and 0.96%, the VSS figure at the statistics partition's east edge, 29 um
beyond its VSS column.


Clock trees and scan
--------------------

``clk`` enters on the south edge and runs as a trunk up the top column, tapping each lane's ``clk`` pin
(east edge, mid-height) and the statistics partition's (west edge, mid-height). The partitions build
their own trees. The top's local trees are delayed to the partitions' insertion delay, read from their
timing views, so that a top register and a partition register see the same edge. ``axi_clk`` enters on
the north edge, feeds only the AXI4-Lite block, and its tree is balanced to the ``clk`` tree at the top's
registers. There is no divider or clock mux in the design, and flat timing across all levels is the judge
of skew.

Every register group with a load enable is gated by ``qle_clock_gate`` (an ICG cell), with its test
enable on ``scan_en``. Resets are synchronous and folded into the gate's enable.

Every flop is a scan flop. Each partition has eight chains, stitched by location after the first
placement. The top joins the four lanes and the statistics partition into eight chains from
``scan_in[i]`` through lanes 0 to 3 and the statistics partition to ``scan_out[i]``, and its own flops
are stitched into them by location in the layout. In mode ``shift`` both ``clk`` and ``axi_clk`` carry
the 5.0 ns shift clock, and ``scan_en`` gets a buffer tree. With about 57,000 flops planned in all, a
chain is about 7,100 flops long, and a full shift takes about 36 us.

No lockup latches are used. Every chain, with its joins between the levels and between ``axi_clk`` and
``clk`` flops, is timed for hold in mode ``shift`` at every corner, with the two clocks' 25 ps alignment
taken as uncertainty between them. Where a join from one tree to another needs more hold, the flow's
repair buffers it like any other path, which a 5.0 ns shift period leaves ample room for.

The trees are held to the bound that sign-off puts on port registers, for every flop: at each corner and
mode, every flop of a clock is clocked within 5% of the period (35.5 ps for ``clk``) of the mean arrival
of that clock's flops, both across all levels and inside each. The project's clock-tree check measures
it on the flat layout. The tree builder's own skew target is 25 ps in each partition and at the top.


Revisions
---------

The ``base`` revision hashes the exact statement text. The ``final`` revision is delivered separately, as
the same design with one change inside the lanes: literal normalization before the CRC. The outlines, pin
placement, macro placement and the top floorplan are frozen, and the final revision must sign off at
every level with them identical to the base. Cells inside the lanes may be replaced freely. The ports and
registers are the same in both revisions.

The normalization rules are:

- A single-quoted string, from its opening quote to its closing quote, hashes as one ``?`` byte. A
  doubled quote inside the string belongs to the string. A string still open at the end of the text
  hashes as one ``?`` byte.
- A numeric literal hashes as one ``?`` byte. It is a run of digits and dots that starts with a digit not
  preceded by a letter, digit, ``_`` or ``$``, so ``t1`` and ``$1`` stay as written. Letters are the
  ASCII letters, so a byte of 0x80 or above before a digit does not keep it from starting a literal.
- A double-quoted identifier, from its opening to its closing double quote, hashes as written, digits
  and single quotes inside it included. A double quote inside a string belongs to the string.
- Everything else hashes as written. Dollar-quoted strings, comments and backslash escapes are not
  recognized, so a single quote or a number inside a comment or between ``$$`` marks is normalized like
  any other, and ``E'it\'s'`` ends its string early. The hash is still the same for the same text, only
  the grouping is coarser.

So ``SELECT * FROM t WHERE id = 42 AND name = 'O''Brien'`` and ``SELECT * FROM t WHERE id = 7 AND name =
'x'`` both hash as ``SELECT * FROM t WHERE id = ? AND name = ?``. The state that a string, a number or an
identifier is open, that the last byte was a quote inside a string, and that the last byte was an
identifier character, carries across beats in spare context bits. Statement names in Bind are hashed as
written in both revisions.

The base goes without normalization because the first customer has not yet approved its rules.


Verification plan
-----------------

The reference model in ``model/`` comes first and follows this document. It takes the beats with their
acceptance cycles and the register accesses with theirs, and gives every completion, counter, table row
and record. The self-checking top-level testbench is written from this document apart from the RTL. It
drives all four lanes, compares with the model, and ends with ``BENCH PASS``. Its runs are:

==============  ==========================================================================================
Run             What it covers
==============  ==========================================================================================
``workload``    four lanes at one beat a cycle with pipelined simple and extended traffic on many
                connections; prints ``FIGURE lane_bytes_per_ns``; activity for power
``protocol``    simple, multi-statement and empty Queries; pipelined Parse, Bind, Execute and Sync batches
                with errors in Parse, Bind and Execute; rings mixing Query and Execute entries;
                PortalSuspended; COPY; ignored messages; FunctionCall; two named statements used in turn;
                the unnamed hash overwritten by a named Bind; a Query in an open batch
``framing``     headers that span beats; four starts a beat on back-to-back beats of one connection;
                partial beats; lengths below 4 and of 2^30; unknown types, typed 0x00 to 0x02 among them
                at every place in a beat and on the backend; StartupMessage, SSLRequest and
                GSSENCRequest answered 'N', 'S' and 'G'; CancelRequest; Terminate; a first beat on the
                backend; reopening with ``ing_first``; untyped messages whose length and code span beats,
                at every cut of their first 8 bytes
``ring_full``   ten Bind and Execute pairs before a Sync; refused Syncs up to the fourth; an Execute
                refused after a refused Sync; frontend beats one, two and three cycles after a freeing
                backend beat
``timestamps``  ``ts_shift`` 0 and 11; every bin edge; TIMESTAMP writes that move time by a quarter range
                at a time past a whole range with a statement pending, so the sweep must catch it
``records``     slow-query threshold, record fields, ``rec_ready`` stalls, FIFO drops and their count,
                the merge's round-robin, RECORDS_SENT
``banks``       every slot aimed at one bank; a bank's table filled and spilled to the overflow row;
                updates X, Y, X and X, readout, X of one counter; saturation; error counts; a clear
                under traffic
``latency``     single completions measured through readout; prints ``FIGURE update_latency_cycles``
``axi``         strobes, DECERR, SLVERR, reads of every register, a read and a write of one register in
                the same cycle, back-to-back accesses, SCRATCH
``reset_core``  core reset in mid-traffic and in mid-read at the minimum length, from a random start state;
                accesses and beats in the first cycle after it ends
``reset_axi``   AXI reset in mid-read and mid-write at the minimum length, from a random start state, with
                ``bvalid`` and ``rvalid`` 0 at every edge of the reset; the stale link response dropped; an
                access in the first cycle after it ends
``reset_both``  both resets at their minimum lengths, together and overlapping, started in each cycle of an
                access crossing between ``clk`` and ``axi_clk``
==============  ==========================================================================================

Sign-off runs every run on the RTL and on the netlists, from random start states, and measures coverage
and mutants. Beyond that:

- ``make model`` runs the Murphi models described below. Each counterexample they gave is a case in the
  ``protocol``, ``framing`` or ``ring_full`` run.
- A scan shift simulation passes a pattern through every chain in mode ``shift``.
- A short four-state simulation checks that no control output is unknown after reset.
- Project scripts check flat timing across the levels, utilization, the Vt mix (SLVT at most 28% of cells
  at each level), clock skew and insertion delay, and the floorplan rules (outlines, keep-outs, pin
  sides, macro orientation, chains, routing layers).

Model checking
~~~~~~~~~~~~~~

The pairing of requests and completions, and the context pipeline that carries it, are model-checked in
two small Murphi models.

The pairing model has one connection whose client sends Query, Parse, Bind, Execute and Sync in any
order, a server that answers as PostgreSQL does and skips to Sync after an error, and the tracker with
its ring. Ghost message numbers let it check that every completion retires the entry of its own request,
that a quiet connection leaves a clean tracker, and that a connection is blocked only while refused
requests are being answered. It uses a ring of three entries and at most two refused Syncs or Queries,
and leaves out timestamps, fingerprints, framing, Describe, Close, Flush and COPY. It found two faults in
the first full-ring rule. An Execute refused after a refused Sync was unblocked by that Sync's
ReadyForQuery, so its CommandComplete retired a later entry. A Query sent in an open batch after an error
was discarded by the server, so the next ReadyForQuery retired it. Both rules are now in `Full pending
ring`_ and `Lengths and lost connections`_.

The pipeline model runs the lane's context pipeline cycle by cycle on two connections, which is enough
for every collision, with beats that take a second cycle when they have more starts than slots. Each
field of the context carries the number of the beat that last wrote it, so every beat checks that it sees
the state left by the previous beat of its connection, and that a push judges the ring by a head at most
two beats old. It leaves out what the fields mean, the ring entries, the skid buffer and the clear after
reset. Three bypasses were each shown necessary by switching them off: from the R5 result registered in
the previous cycle into C2, from the R5 result of the previous cycle into W4's head, and of the cleared
fields of a first beat into the later beats of its connection.

Lane placement at 709 ps
========================

The first placement of ``qle_lane`` (core 199.8 x 103.68 um, 12 macros, 61.5% utilization, slow
corner with derates and uncertainty, ideal clocks) missed setup by 343 ps over 1,800 endpoints. The
statistics partition met (+48.9 ps) and the top's own logic met within 11 ps on the same day.

Worst groups (worst slack in ps, endpoints, start and end)::

   -343.4    32  u_front.u_loop.held -> u_back.w4_final_raw
   -327.6   165  u_front.u_loop.held -> u_back.w4_hash
   -321.3   575  u_front.u_loop.held -> ring SRAM wd_in
   -305.2     6  u_front.u_context.history_conn -> u_front.u_context.history_word
   -267.2    32  slow_req_ack (port) -> u_back.u_regs.g_counter[*].held

Placement is not the cause. The T3 result runs through the tracker, the hash and the ring push
select into the W4 registers and the SRAM write data in one cycle, about 36 cells deep against the
16 to 18 that fit, and the acknowledge inputs feed counters and buffers instead of a flop. The fixes
belong in the RTL: the framer's C2 result was split into C2 and a new C3 stage (the lane is now 8
stages, 16 of the 18 cycles of ingress-to-counter latency), and the T3 to W4 and R5 cones are being
moved into earlier stages.

====================  ========  ========  ===========================================
Lane RTL              WNS (ps)  Endpoints  Stage reached
====================  ========  ========  ===========================================
trial, 07:42          -343      1,800     placement
08:30 (C3 split)      -266      1,880     routed, sign-off (setup -260 ps at SS)
09:20                 -282      -         routed
b0c548f               -100.1    800       placement (back half restructured)
1a46554               +6.1      0         placement (pop, hash and tracker cones)
====================  ========  ========  ===========================================

Commit b0c548f moved the back half's selects into earlier stages (match flags in T3, counts summed in
W4, ring pushes rotated before the write, the R5 split into R5, B6 and O7) and took the clock-gate
enables from flops. Its worst paths ran from R5 into the context history word (-100 ps) and from T3
into the W4 hash and final hash registers. Commit 1a46554 fixed those:

- pop: each of the nine start places of a backend beat gave its outcome as a chain of four 16-way place
  lookups. Each event is now a one-hot place matrix, and the matrices are multiplied as a tree two
  products deep, so the head loop only compares the head with the nine places. Synthesized cells fell
  from 68.6k to 60.7k.
- hash: the late text masks went through a 16-way shift before the exclusive-or trees. The shift now
  moves the contributions and start values, which depend only on the data and the byte count.
- tracker and back half: the two 32-bit selects whose controls settle late in T3 are made in W4, and
  the next beat of the same connection takes the W4 result by bypass, so the loop values are the same
  cycle for cycle. A push is decided from the state before the beat and its position among the beat's
  pushes.

The run sequence on the way was -81.6, -83.9, -57.8, -12.8, -4.9 and +6.1 ps. The paths left under
+15 ps are the ``slow_req_ack`` input into the record FIFO (+6.1 ps, 301 endpoints, the 413 ps input
budget into about 424 flops), R5 into the history word (+11.4 ps) and T3 into the W4 hash (+12.4 ps).
Each rewritten module was compared with its earlier version on random inputs (3 million vectors for
pop, 1 million for the tracker and 300,000 for the hash) with no mismatch; those benches were not kept.
The bench, the Murphi models and the equivalence of the synthesized netlist pass on 1a46554, which is
the RTL freeze.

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
====================  ========  ========  ===========================================

The routed figures are in the lane's routing record. The miss is listed in ``signoff/pending``.

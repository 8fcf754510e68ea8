Runs
====

Each run that decided something has a row for each level it covered, in time order, with the
figures that its run record, the README or its commit message gives, and "not recorded" or "not
reached" where no figure was written down or the run stopped before that stage.

===================  =========  ==================  ============  ============  ============  ==============  ==============  ==============  ============================================
Run (commit)         Level      Stage reached       WNS (ps,      TNS (ps)      Hold (ps,     Overflow        DRC             Area (um2 or    Decided
                                                    setup, SS)                  FF)           (global route)                  utilization)
===================  =========  ==================  ============  ============  ============  ==============  ==============  ==============  ============================================
trial RTL (df6f405)  qle_lane   synthesis           about -350    not recorded  not recorded  not reached     not reached     6,145 um2       SLOTS stays at 4, since every level is under
                                                    (T3 loop)                                                                                 the 110,000 cells a run fits; synthesis
                                                                                                                                              prices the leakiest cells higher (SLVT was
                                                                                                                                              26.5%)

trial RTL (df6f405)  qle_stats  synthesis           not recorded  not recorded  not recorded  not reached     not reached     7,461 um2       outline set by cell area, not by the count
                                                                                                                                              of 41,699 cells

trial RTL (df6f405)  qle_top    synthesis           not recorded  not recorded  not recorded  not reached     not reached     1,541 um2       own logic kept at 10,281 cells, half its
                                                                                                                                              estimate, neither padded nor cut

trial RTL, 07:42     qle_lane   placement           -343.4        not recorded  not recorded  not reached     not reached     61.5%           the fixes go into the RTL: C2 split into C2
                                                    (1,800                                                                                    and C3, the T3 to W4 and R5 cones moved into
                                                    endpoints)                                                                                earlier stages

trial (52d2092)      qle_top    placement           -196          not recorded  not recorded  not reached     not reached     not recorded    crossbar spread over 60% of the column rows
                                                    (arbiter to                                                                               (77 um) in place of 40%
                                                    pop loop)

trial (52d2092)      qle_top    trial global        not recorded  not recorded  not recorded  1,448 nets      not reached     not recorded    record merge moved from the north strip into
                                route, failed                                                 through a gap                                   the column
                                                                                              of 1,257
                                                                                              tracks

52d2092              qle_top    placement, trial    +16.8         not recorded  +0.99         4 edges over,   not reached     not recorded    the column layout of the two trials stands;
                                global route                                                  worst 112%                                      IR estimate 1.50% VDD, 1.57% VSS on assumed
                                                                                                                                              partition power

trial RTL, 08:30     qle_lane   routed, sign-off    -266 placed,  not recorded  not recorded  not recorded    not recorded    not recorded    the C3 split alone leaves -266 ps, so the
                                                    -260 at                                                                                   back half is restructured next (b0c548f)
                                                    sign-off

71b88b0              qle_stats  routed              not recorded  not recorded  not recorded  not recorded    not recorded    not recorded    slew repaired 10% under the limit (682f064)
                                                                                                                                              after routed slews of 324 and 321 ps against
                                                                                                                                              320

b0c548f              qle_lane   placement           -100.1 (800   not recorded  not recorded  not reached     not reached     not recorded    pop, hash and tracker cones rewritten
                                                    endpoints)                                                                                (1a46554)

c98f9a8              qle_stats  whole sign-off,     +28.4         not recorded  +8.2          not recorded    pass (51 of     9,062 um2       bench strengthened for the six surviving
                                FAIL (mutants,                                                                252 windows)                    mutants (45ebce7)
                                record)

1a46554              qle_lane   placement           +6.1          not recorded  not recorded  not reached     not reached     not recorded    RTL freeze (62.9k synthesized cells)

ebfe5e6              qle_lane   placement           -44 (-20 at   not recorded  not recorded  not reached     not reached     not recorded    the wider core (244.73 x 103.68 um) is
                                                    a denser                                                                                  dropped, since it lengthens the framer to
                                                    target)                                                                                   back half wires

9fbf867              qle_lane   placement           +10.2         not recorded  +9.5          not reached     not reached     not recorded    lane core fixed at 199.8 x 127.44 um

a8c3e9c              qle_lane   synthesis           not recorded  not recorded  not recorded  not reached     not reached     +4.7% over the  lane outline sized for the final revision's
                     (final)                                                                                                  base            growth (+7.0% cells)

d4f7f8d              qle_lane   routed              +2.3          not recorded  not recorded  not recorded    not recorded    not recorded    threshold recovery after routing: SLVT from
                                                                                                                                              33.9% to 26.9% at the same setup slack

ac9df04              qle_lane   whole sign-off,     not recorded  not recorded  not recorded  not recorded    not recorded    not recorded    each scan chain's last flop stays last in
                                FAIL (equiv,                                                                                                  the reorder (0367fc5)
                                gatesim)

0367fc5              qle_lane   whole sign-off,     +3.0          not recorded  +9.7          not recorded    pass            63.1%           sweep registers declared as packed arrays
                                FAIL (slack row),                                                                                             (6bf24d1)
                                rtl could not run

2b01b6e              qle_top    routed              +26.5 (flow)  not recorded  +5.9 (flow)   not recorded    not recorded    not recorded    die 303.12 x 546.48 um from the partitions'
                                                                                                                                              abstracts; hold repair at global route to a
                                                                                                                                              negative margin

6bf24d1              qle_lane   routed, own checks  -22.5         not recorded  not recorded  not recorded    not recorded    10,283 um2,     lane layout at high effort (36a7cbd,
                                                                                                                              64.2%           3c49d98)

74c94e6              qle_top    whole sign-off,     -25.4 (scan   not recorded  -3.6          not recorded    not judged,     not recorded    AXI address bits 1:0 allowed as unread,
                                FAIL (structure,    join)                       (ing3_valid)                  unfinished                      reserved record bits a static crossing, scan
                                crossings, slack,                                                             after 80                        joins kept at the partition pins (dd0d9f9)
                                equiv, lvs, rtl)                                                              minutes

1196f72              qle_stats  whole sign-off,     +29.3         not recorded  +8.2          not recorded    pass            9,053 um2       statistics partition signed off
                                SIGNOFF PASS
                                (layout of
                                0367fc5)

3c49d98              qle_lane   routed              +11.86        not recorded  +12.04        not recorded    not recorded    62.7%           lane at high effort, and each level's flow
                                                                                                                                              at the thread count of its recorded layout

3c49d98              qle_lane   whole sign-off,     +11.5         not recorded  +11.8         not recorded    pass            10,140 um2,     pending rows for slack, record and
                                FAIL (slack and                                                                               62.7%           utilization removed; mutants open at 23 of
                                record rows),                                                                                                 30
                                mutants open

8a98e8c              qle_lane   whole sign-off,     +11.5         not recorded  +11.8         not recorded    pass            10,140 um2,     lane signed off, mutants 26 of 30 with the
                                SIGNOFF PASS                                                                                  62.7%           bench of 4860485
                                (layout of
                                3c49d98)

f42ca23              qle_top    whole sign-off,     +13.7         not recorded  +9.6          not recorded    pass (341 of    not recorded    drop of 5.90% VDD and 7.10% VSS: own check
                                FAIL (ir; top of                                                              1,705 windows)                  with spread partition power (4682232) and M8
                                dd0d9f9)                                                                                                      and M9 straps of 1.92 um every 6.25 um
                                                                                                                                              (fb1607a)

fb1607a              qle_top    whole sign-off,     +20.1         not recorded  +9.7          not recorded    pass            not recorded    drop of 3.42% VDD and 4.15% VSS listed as a
                                OPEN (ir)                                                                                                     fault of the tool, own check (0.84%, 0.61%)
                                                                                                                                              standing in

dc63307              qle_top    whole sign-off,     -16.0 (scan   not recorded  not recorded  not recorded    pass            not recorded    drop closed by the M7 pair and bump columns
                                FAIL (slack)        join)                                                                                     (1.56% VDD, 1.47% VSS); scan join repeaters
                                                                                                                                              held dont_touch (dfbb310)

dfbb310              qle_top    sign-off slack      not recorded  not recorded  +1.3          not recorded    not recorded    not recorded    routed hold margin 14 ps (4ee8d33); 20 ps
                                only                                                                                                          made the repair undo its rounds (-1.9 ps)

046fba8              qle_lane   whole sign-off,     +11.5         not recorded  +11.8         not recorded    pass            10,140 um2,     lane signed off with the shorter bench (32.2
                                SIGNOFF PASS                                                                                  62.7%           s)

046fba8              qle_stats  whole sign-off,     +29.3         not recorded  +8.2          not recorded    pass            9,053 um2,      statistics partition signed off with the
                                SIGNOFF PASS                                                                                  66.5%           shorter bench (32.9 s)

4ee8d33              qle_top    whole sign-off,     +15.5         not recorded  +3.9          not recorded    pass (341 of    2,278 um2 (own  top signed off; hold stays thin, and why
                                SIGNOFF PASS                                                                  1,705 windows)  cells)          sign-off reads it 7 to 10 ps below the flow
                                                                                                                                              is open

4ee8d33 layout       qle_top    sign-off slack      +9.1          not recorded  -21.1 (109    not recorded    not recorded    2,278 um2 (own  the 25 ps clock alignment timed (fbdab85);
                                only                                            endpoints)                                    cells)          sign-off reads the clk trunk 10 ps later
                                                                                                                                              than the flow, so the flow repairs axi_clk
                                                                                                                                              to clk hold 12 ps deeper

fbdab85              qle_top    sign-off slack      +8.1          not recorded  +9.1          not recorded    not recorded    2,413 um2 (own  the rebuilt top meets the alignment
                                only                                                                                          cells)

89eee19              qle_stats  whole sign-off,     +29.3         not recorded  +8.2          not recorded    pass            9,053 um2,      signed off with the revision variable and
                                SIGNOFF PASS                                                                                  66.5%           the longer framing run (33.4 s)

89eee19              qle_lane   whole sign-off,     +11.5         not recorded  +11.8         not recorded    pass            10,140 um2,     signed off; the untyped-header mutants are
                                SIGNOFF PASS                                                                                  62.7%           caught (29 of 30)

89eee19              qle_top    whole sign-off,     +8.1          not recorded  +9.1          not recorded    pass (341 of    2,413 um2 (own  top signed off with the clock alignment
                                SIGNOFF PASS                                                                  1,705 windows)  cells)          timed

a38617f (final)      qle_lane   sign-off, --only    +1.3          not recorded  +9.6          not recorded    not run         10,629 um2,     the final lane fits its frozen outline at
                                layout and slack                                                                              64.8%           64.8%, under the 66% aim

a38617f (final)      qle_top    sign-off slack      +2.7          not recorded  +9.5          not recorded    not recorded    not recorded    laid out again, the top moved two lane
                                only                                                                                                          branches and broke the skew bound (44.0
                                                                                                                                              ps); the final top becomes an ECO of the
                                                                                                                                              base

2d51958 (final)      qle_top    sign-off, --only    +8.1          not recorded  +8.5          not recorded    not run         2,430 um2 (own  211 hold buffers on the base top; flat
                                layout and slack                                                                              cells)          timing -6.6 ps at two lane slot gates

1e74307 (final)      qle_top    sign-off, --only    +8.1          not recorded  +8.5          not recorded    not run         2,430 um2 (own  ing_valid nets kept free of buffers; flat
                                layout and slack                                                                              cells)          -2.8 ps at one gate, skew bound 36.1 ps,
                                                                                                                                              both open (runs/final_revision.rst)

827494b (final)      qle_lane   sign-off, --only    +5.4          not recorded  +9.9          not recorded    not run         10,690 um2,     identifiers kept as written, scan on three
                                layout and slack                                                                              65.1%           string positions: synthesis back to -50 ps

827494b (final)      qle_top    sign-off slack      +5.7          not recorded  +2.9          not recorded    not run         not recorded    87 hold buffers; flat misses on ing_valid
                                only                                                                                                          (-6.5 ps setup, -5.0 ps hold) stay open

eea3201 (final)      qle_lane   whole sign-off,     +5.4          not recorded  +9.9          not recorded    pass            10,546 um2,     final lane signed off on its frozen
                                SIGNOFF PASS                                                                                  65.1%           outline

eea3201 (final)      qle_stats  whole sign-off,     +29.3         not recorded  +8.2          not recorded    pass            9,053 um2,      the base layout, signed off with the
                                SIGNOFF PASS                                                                                  66.5%           final bench

eea3201 (final)      qle_top    whole sign-off,     +5.7          not recorded  +2.9          not recorded    pass (341 of    2,420 um2 (own  final revision signed off; flat timing
                                SIGNOFF PASS                                                                  1,705 windows)  cells)          on ing_valid open

060be8a              qle_lane   whole sign-off,     +11.5         not recorded  +11.8         not recorded    pass            10,140 um2,     base signed off with the bench that plays
                                SIGNOFF PASS                                                                                  62.7%           both revisions

060be8a              qle_stats  whole sign-off,     +29.3         not recorded  +8.2          not recorded    pass            9,053 um2,      as above
                                SIGNOFF PASS                                                                                  66.5%

060be8a              qle_top    whole sign-off,     +8.1          not recorded  +9.1          not recorded    pass (341 of    2,413 um2 (own  as above; figures equal those of 89eee19
                                SIGNOFF PASS                                                                  1,705 windows)  cells)

169a647, first       qle_lane   flow to GDS         +0.4 (flow)   not recorded  not recorded  not recorded    0               not recorded    every ingress input at -50 to 410 ps: hold
                                                                                                                                              buffers on all 144 inputs ate the skid
                                                                                                                                              registers' setup; not kept

169a647              qle_lane   sign-off, --only    +16.3         not recorded  +7.1          not recorded    not run         not recorded    ing_valid alone takes -50 to 360 ps; base
                                timing                                                                                                        flat +3.0 / +8.2; final lane +4.8 / +5.0,
                                                                                                                                              flat -0.8 ps inside lane 1

a757a1b, first       qle_top    flow to GDS, flat   -7.1 (flat)   -13.8 (flat)  +5.7 (flat)   not recorded    not run         not recorded    top on the new views before the record
                                                                                                                                              margin: rec_data[106] +34.5 ps alone, -7.1
                                                                                                                                              flat; RECORD_OUTPUT_MARGIN 45 ps

a757a1b              qle_lane   whole sign-off,     +20.2         not recorded  +7.1          not recorded    pass            10,035 um2,     base lane with its ing_valid window and 8 ps
                                SIGNOFF PASS                                                                                  62.0%           routed setup margin

a757a1b              qle_stats  whole sign-off,     +29.3         not recorded  +8.2          not recorded    pass            9,053 um2,      DEF unchanged; its GDS was written again, so
                                SIGNOFF PASS                                                                                  66.5%           the top's levels check asked for this run

a757a1b, first       qle_top    whole sign-off,     +18.4         not recorded  +13.4         not recorded    pass (341 of    2,523 um2 (own  failed only levels: the statistics
                                SIGNOFF FAIL                                                                  1,705 windows)  cells)          partition's GDS had been written again

a757a1b              qle_top    whole sign-off,     +18.4         not recorded  +13.4         not recorded    pass (341 of    2,523 um2 (own  base signed off on its new layouts; flat
                                SIGNOFF PASS                                                                  1,705 windows)  cells)          +14.2 / +7.7

a757a1b (final)      qle_lane   whole sign-off,     +6.1          not recorded  +4.6          not recorded    pass            10,417 um2,     final lane on its frozen outline with the
                                SIGNOFF PASS                                                                                  64.4%           ing_valid window; flat +2.4 / +8.2

a757a1b (final)      qle_stats  whole sign-off,     +29.3         not recorded  +8.2          not recorded    pass            9,053 um2,      the base's DEF, its GDS written again
                                SIGNOFF PASS                                                                                  66.5%

a757a1b (final)      qle_top    whole sign-off,     +6.1          not recorded  +14.6         not recorded    pass (341 of    2,612 um2 (own  fails only frozen: the ECO moved lane 0's
                                SIGNOFF FAIL                                                                  1,705 windows)  cells)          clock branch for lane 0's reg_rsp_data
                                                                                                                                              outputs (-34.4 ps into the AXI bridge)

e5ee961 (final)      qle_top    whole sign-off,     +4.9          not recorded  +14.8         not recorded    pass (341 of    not recorded    the ECO keeps the frozen top's branches and
                                SIGNOFF PASS                                                                  1,705 windows)                  cells locked; repair alone meets lane 0's
                                                                                                                                              outputs; flat +1.3 / +8.2

trial after 0a43e31  qle_lane   routed              -5.2 (core    not recorded  not recorded  not recorded    not recorded    66.3%           a core 3.456 um narrower misses in the final
(final)                                             3.456 um                                                                                  lane; the threshold recovery was found
                                                    narrower)                                                                                 taking the clock tree's buffers (-18.1 ps in
                                                                                                                                              its first batch) and fixed in 7679dbb

66c4970 (final)      qle_lane   routed; sign-off    -1.5 (sign-   not recorded  +9.1          not recorded    not recorded    66.9%           the lower outline misses at ing_ready; later
                                slack only          off, core                                                                                 layouts -3.9 ps hold at FF; outline reverted
                                                    2.16 um                                                                                   (83ead4b)
                                                    lower)

f328020              qle_lane   whole sign-off,     +13.1         not recorded  +8.4          not recorded    pass            10,127 um2,     base lane on the flow with the acknowledge
                                SIGNOFF PASS                                                                                  62.6%           budget and the threshold recovery that
                                                                                                                                              leaves the clock tree

f328020              qle_stats  whole sign-off,     +29.3         not recorded  +8.2          not recorded    pass            9,053 um2,      DEF unchanged; its GDS now without time
                                SIGNOFF PASS                                                                                  66.5%           stamps

f328020              qle_top    whole sign-off,     +4.2          not recorded  +9.4          not recorded    pass            2,314 um2 (own  base top on the new lanes; flat -2.2 ps at
                                SIGNOFF PASS                                                                                  cells)          scan_out[7] at SS (listed)

b7ca83f (final)      qle_lane   whole sign-off,     -2.8          -7.2          +7.3          not recorded    pass            10,317 um2,     final lane with the base's insertion delay
                                SIGNOFF FAIL                                                                                  63.8%           from the routed ECO; both misses listed
                                (slack, clocks)

b7ca83f (final)      qle_stats  whole sign-off,     +29.3         not recorded  +8.2          not recorded    pass            9,053 um2,      the base's layout, DEF and GDS identical
                                SIGNOFF PASS                                                                                  66.5%

b7ca83f (final)      qle_top    whole sign-off,     +1.2          not recorded  +7.5          not recorded    pass            2,322 um2 (own  frozen with 0 changes; levels fails only
                                SIGNOFF FAIL                                                                                  cells)          because the final lane's run fails
                                (levels)

162f33d (final)      qle_lane   closure ECO,        -2.72 to      not recorded  +7.31         not recorded    0 (router)      not recorded    the open timer one corner a session gives
                                open timer          +4.26                                                                                     sign-off's slack; BUFx3 to BUFx8 on the late
                                                                                                                                              branch (+42.0 to +32.7 ps), 77 cells to SLVT

162f33d (final)      qle_lane   sign-off, --only    +1.0          not recorded  +7.4          not recorded    not run         not recorded    port-register skew 28.8 ps; both pending
                                slack,clocks                                                                                                  rows removed

162f33d (final)      qle_lane   whole sign-off,     +1.0          not recorded  +7.4          not recorded    pass            10,317 um2,     the final lane signed off
                                SIGNOFF PASS                                                                                  63.8%

162f33d (final)      qle_top    whole sign-off,     +3.7          not recorded  +7.5          not recorded    pass            2,322 um2 (own  the final top signed off on the final
                                SIGNOFF PASS                                                                                  cells)          lane after the closure ECO; frozen with 0
                                                                                                                                              changes; flat -0.5 ps (listed); final
                                                                                                                                              clock-tree bound passes (33.9 ps)

c97259a (final)      qle_top    sign-off, --only    -6.4          -14.7         not recorded  not recorded    not run         not recorded    the final lane reads ing_valid 16 ps later
                                slack               (ing0_valid                                                                               than its 360 ps budget under the frozen top;
                                                    to u_lane0)                                                                               its closure ECO takes ing_valid 12 ps later
                                                                                                                                              (9821e1b)

9821e1b (final)      qle_top    sign-off, --only    +6.0          0             +6.8          not recorded    not run         not recorded    passes, but flat timing -12.6 ps at
                                slack                                                                                                         rec_data[113]: the final lanes are clocked
                                                                                                                                              18.9 ps early; the insertion ECO measured
                                                                                                                                              the clock port with an ideal edge

abbda52 (final)      qle_lane   insertion and       +8.95         0             +11.24        not recorded    0 (router)      not recorded    2 buffers before the root (194.9 to 233.3 ps
                                closure ECO, open                                                                                             against the base 234.0 ps, port driven), 4
                                timer                                                                                                         cells to SLVT

abbda52 (final)      qle_top    sign-off, --only    +6.0          0             +11.8         not recorded    not run         not recorded    passes; flat +2.1 ps at SS and +8.2 ps at
                                slack                                                                                                         FF, all pending rows removed

abbda52 (base)       qle_lane   whole sign-off,     +16.0         0             +8.0          not recorded    pass            10,101 um2,     the base lane with the type-byte mend signed
                                SIGNOFF PASS                                                                                  62.4%           off

abbda52 (base)       qle_stats  whole sign-off,     +29.3         0             +8.2          not recorded    pass            9,053 um2,      the statistics partition signed off again,
                                SIGNOFF PASS                                                                                  66.5%           with the new bench

abbda52 (base)       qle_top    whole sign-off,     +6.0          0             +12.4         not recorded    pass            2,409 um2 (own  the base top with the AXI reset mend signed
                                SIGNOFF PASS                                                                                  cells)          off

abbda52 (final)      qle_lane   whole sign-off,     +9.0          0             +11.2         not recorded    pass            10,505 um2,     the final lane signed off; port-register
                                SIGNOFF PASS                                                                                  64.9%           skew 19.7 ps

abbda52 (final)      qle_stats  whole sign-off,     +29.3         0             +8.2          not recorded    pass            9,053 um2,      DEF and GDS identical to the base
                                SIGNOFF PASS                                                                                  66.5%

abbda52 (final)      qle_top    whole sign-off,     +6.0          0             +11.8         not recorded    pass            2,409 um2 (own  the final top signed off; frozen with 0
                                SIGNOFF PASS                                                                                  cells)          changes; own checks pass, signoff/pending
                                                                                                                                              empty

===================  =========  ==================  ============  ============  ============  ==============  ==============  ==============  ============================================

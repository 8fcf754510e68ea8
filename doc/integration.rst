Integrating the query latency engine
====================================

The engine is one hard macro, ``qle_top``, 303.12 x 546.48 um on ASAP7, with the four lane partitions and
the statistics partition inside it. It abuts the TCP reassembly block on its west edge, talks to the
AXI4-Lite fabric on its north edge and sends slow-query records from its east edge. This page gives what
the chip must provide around it. Ports and registers are in the interface document, behaviour in the
specification.

Clocks
------

``clk`` (709 ps, 1.41 GHz) enters on the south edge and ``axi_clk`` (1418 ps) on the north edge. The
chip's clock controller makes ``axi_clk`` by dividing ``clk`` by two and clocks the AXI fabric from the
same divider output, so the fabric and the engine see the same phase. Every rising edge of ``axi_clk``
must coincide with a rising edge of ``clk``. Which of the two ``clk`` edges that is does not matter, and
it may change from one chip reset to the next.

At the engine's pins, each rising edge of ``axi_clk`` must arrive within 25 ps of the coinciding rising
edge of ``clk``, at every corner. Paths between the two clocks inside the engine are timed as synchronous
with that 25 ps added to the clocks' own uncertainty (21 ps setup, 8 ps hold), so 46 ps for setup and 33
ps for hold. The crossings hold each value for a whole ``axi_clk`` cycle and are short, so the 25 ps
costs hold buffers on those paths and little setup margin. A chip that cannot hold 25 ps must tell us,
and the constraints change with it.

Inside, ``clk`` runs as a trunk up the column between the lanes and the statistics partition, and the
``axi_clk`` tree is balanced to the ``clk`` tree at the top's registers. The insertion delay of each
clock from its pin to the registers is in the engine's timing views, and the chip balances to those pins.

In mode ``shift`` the tester drives both ``clk`` and ``axi_clk`` with the 5.0 ns scan clock.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are active low and come from the
chip's reset controller. Each passes a two-flop synchronizer on its own clock inside the engine, and
they may be asserted and released in any order. ``rst_n`` needs no timing to our clocks. ``axi_rst_n``
also clears ``s_axi_bvalid`` and ``s_axi_rvalid`` directly, so that both are 0 from the first
``axi_clk`` edge at which it is low; drive it from a flop on ``axi_clk`` within the AXI input budget
(710 ps), as for the other AXI inputs. Its release is taken only through the synchronizer.

==============  ==========================  ==================================================
Reset           Minimum low time            Ready after release
==============  ==========================  ==================================================
``rst_n``       5 ``clk`` cycles            ``ing*_ready`` within 136 ``clk`` cycles
``axi_rst_n``   4 ``axi_clk`` cycles        AXI accepts in the 5th ``axi_clk`` cycle
==============  ==========================  ==================================================

A core reset empties the engine. Every connection becomes lost until its next ``ingN_first`` beat,
counters and statistics clear, and records in flight are lost. While it lasts and for the clear after it,
``ingN_ready`` is low. AXI accesses keep working during a core reset, but those that need the core
complete with SLVERR, and STATUS tells software when the core is ready. An AXI reset leaves the
statistics and all traffic alone and only abandons the access in progress.

Ports and budgets
-----------------

============================  ==========  =========  ===========================================
Interface                     Edge        Clock      Budget outside the engine, each way
============================  ==========  =========  ===========================================
ingress, lanes 0 to 3         west        ``clk``    285 ps (the reassembly block abuts us)
slow-query records            east        ``clk``    320 ps
AXI4-Lite slave               north       axi_clk    710 ps (the fabric is far)
clocks, resets, scan          south       various    resets and scan are not timed at speed
============================  ==========  =========  ===========================================

Ready outputs and ``rec_ready`` take their interface's figure. Every input goes to a flop close to its
pin and every output comes from one, so the engine's side of each budget is a wire and a buffer. The
budgets are checked at the slow and fast corners with 5% OCV, with the kit's BUFx4 as the driver and 5 fF
of load.

The ingress pins of lane N lie on the west edge at the height of ``u_laneN``, lane 0 at the south. A beat
moves in a cycle where ``ingN_valid`` and ``ingN_ready`` are both 1. The reassembly block sets
``ingN_first`` on the first beat of every new connection, which carries the client's first bytes. Across
the two directions of a connection, it must deliver a request's last byte before the first byte of the
response to it. The reassembly block must start a new beat at every TCP segment boundary, because the
startup exchange is recognized by its segments (an 8-byte SSLRequest alone in a beat, a one-byte answer
alone in a beat). ``rec_valid`` holds with ``rec_data`` until ``rec_ready`` takes it. The record sink may
hold ``rec_ready`` low as long as it likes. Records are then dropped inside the engine and counted, and
ingress never stalls for them.

Power
-----

The engine's power mesh is on M8 and M9, and it expects 77 VDD and 77 VSS bumps on M9 with 16 um pads,
at the places that the top's flow writes to ``bumps.txt`` (rows 50 um apart, columns over each
partition's centre line and at most 50 um apart, each VSS bump 25 um north of a VDD row). The static IR-drop limit is 3% per
rail, 2.2% in the top's mesh and 0.8% in each partition, measured from the M9 bumps. The chip's drop in
the package and above M9 is outside that budget. The 64 SRAM macros account for 144 mW in the analysis
(2.5 mW per 256x64, 2.0 mW per 128x64). Power at the ``workload`` activity is reported with each sign-off
run and rests on typical SRAM models, so it is an estimate.

Layers
------

The partitions route on M1 to M6 and the top on M1 to M7, over the partitions on M7 only. M8 and M9 are
the engine's power mesh. M9 is the kit's top metal layer, so chip signals route around the engine.

Hand-off views
--------------

``make handoff`` collects the views of each level (``qle_lane``, ``qle_stats``, ``qle_top``) of the base
revision in ``build/handoff/base/LEVEL/``: the routed database, DEF and GDS, the Verilog netlist without
tap and fill cells, SPEF, the SDC of each mode, the LEF abstract, Liberty at the slow, typical and fast
corners (each written in a session of its own, from the mode ``func`` constraints without port drivers),
and the pin file. The kit's extraction rules have one RC corner, so there is one SPEF a level. The pin
file gives the side, layer and centre of every signal pin, and the lane's fixes the pins that every lane
instance presents to the top. The final revision is to keep the base's pin files, outlines and macro
placement, so that the top's floorplan and the chip's view of the engine do not change between
revisions. Its views are not built yet.

Scan
----

The engine has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the south edge, each
running through the top's logic, the four lanes and the statistics partition, about 7,100 flops each.
``scan_en`` high selects shift, also enables every clock gate, and is buffered inside. The chip's test
controller holds ``scan_en`` low in mission mode.

Oranmore-RGX Specification
==========================

Oranmore-RGX searches compressed text for regular expressions. Pages arrive as independent 4 KB blocks in an LZ4-style byte-aligned format, with copy offsets up to 4 KB. Eight identical lanes each decompress one page at a time into a 4 KB history and run a 256-state DFA over the text as it is produced. Matches leave the block as 64-bit records. The block also holds the APB registers through which software loads the DFA tables, and it carries the 256-bit bus of a neighbouring block through three register stations.

The design is built in ASAP7 for 850 MHz (1176 ps) in two levels. The lane ``rgx_lane`` is hardened once and placed eight times, and ``rgx_top`` contains the eight lanes and the top logic. The lane has 15,525 cells after synthesis at a replay width of 8 and the top 20,783, with 80 SRAM macros in all (run r01). Ports, beat and record formats, registers and resets are defined in the Oranmore-RGX Interface, and this document does not repeat them.

These names are fixed, because the sign-off configurations and limits use them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - name
   * - levels
     - ``rgx_lane``, ``rgx_top``
   * - lane instances
     - ``u_lane0`` to ``u_lane7``
   * - main clock, 850 MHz
     - ``clk``
   * - APB clock, 100 MHz, asynchronous to ``clk``
     - ``apb_clk``
   * - resets, active low
     - ``rst_n`` (``clk`` domain), ``apb_rst_n`` (APB domain)
   * - modes
     - ``func``, ``shift`` (scan shift, every clock at 100 MHz)
   * - feedthrough stations
     - ``u_ft_station0`` to ``u_ft_station2``
   * - module prefix
     - ``rgx_``

Lane
----

The lane is a pipeline of five units.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit
     - job
   * - ``rgx_token_parser``
     - splits the page into literal runs and copies (offset, length) and checks the format
   * - ``rgx_write_aligner``
     - packs bytes and states into words of 8 positions with byte masks
   * - ``rgx_dfa_engine``
     - byte-class map in flops (256 x 5 bits), accept flags (256 bits), table read and next-state select
   * - ``rgx_replay_unit``
     - reads source bytes and recorded states 8 positions a cycle and copies them to the destination
   * - ``rgx_match_reporter``
     - finds accepting states, forms the 64-bit records and holds them in a FIFO

Each lane has ten SRAM macros, reached only through the wrappers ``rgx_regfile_ram`` and ``rgx_table_ram``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 40

   * - role
     - macro
     - count
     - organisation
   * - history
     - ``fakeregfile_128x64`` (1R1W, bit mask)
     - 4
     - 512 words of 8 bytes, word w in bank w mod 4
   * - state history
     - ``fakeregfile_128x64``
     - 4
     - 8 states a word, banked like the history
   * - transition table
     - ``fakeram_256x128`` (1RW)
     - 2
     - row = current state, T0 holds classes 0 to 15 and T1 classes 16 to 31

An unaligned window of 8 positions always covers two words in two different banks, so one read and one write per bank and cycle serve a full-width copy.

The DFA computes state[p] = T[state[p-1]][class(byte[p])], starting from state 0 at every page, and reports a match at each position whose state is accepting. The byte class is looked up one stage before the table read. A literal byte costs one cycle.

A copy with offset o and length n has its source at s = d - o, where d is the first destination position. The DFA steps over the source bytes one a cycle and compares each new state with the recorded state[s + k]. There is no compare before the first step. Once the two are equal, every later state of the copy equals the recorded one, because the bytes are equal. The replay unit then copies the remaining bytes and states 8 positions a cycle, or the rest of the copy, at every offset. Below an offset of 8 the copy repeats with period o, so window position j takes source position j modulo o, and every window reads only the o positions just before it. The reporter checks the copied states for accepts. The DFA takes the last recorded state of the source and waits for the replay to finish, so that records leave in position order.

Copies with small offsets read positions that are not yet in the banks. The lane has one forwarding window, shared by the DFA's source steps, the resync compare and the replay, that covers every position newer than the bank write latency. A bank read in the cycle that writes the same word returns undefined data, so the window covers the write stage and the two newest words written. Its depth is 24 positions with their states (up to 8 in the write stage, which may span two words, and 16 in the two newest words), and the byte of the step in the class stage, whose state is not formed yet.

The aligner writes every word with its byte mask as soon as it holds positions, so a copy never waits on its own output. For an overlapping copy the DFA takes the copy's last state from the replay pipeline. The result must never depend on the macros' read-during-write behaviour, and every offset from 1 to 4095 and every length must give the reference model's records, also straight after a literal run of any length.

The replay width is the lane's sizing parameter (``REPLAY_WIDTH``, planned 8, with 4 to 8 accepted). It sets the accept lookups, the rotators and the compare logic. The top instantiates the lane without a parameter override.

The lane checks every page and ends it with an error record at the first fault. It then discards the rest of the page up to ``in_last`` and starts the next page cleanly. The parser reads a page's bytes in order and produces literals as it reads them. The error codes, and the rules for the cases between them, are in the Oranmore-RGX Interface, section Lane errors.

A match record covers an aligned group of 8 positions of one page. A record leaves as soon as it is formed, and an accept whose group already has a record waiting in the lane's FIFO is merged into that record. A match on a literal therefore never waits. The replay unit issues a window only when the reporter can take all of that window's records, and the reporter holds the replay otherwise.

Match latency must be at most 8 cycles (Oranmore-RGX Interface, section Match output). We plan 6 cycles, one each for the port register, the parser, the class lookup, the table read, the accept and record stage, and the output register.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit
     - job
   * - ``rgx_dispatcher``
     - input register at the west edge, a credit counter for each lane that drives ``page_ready[k]``, the shared dispatch bus
   * - ``rgx_lane_drop``
     - one for each column, in the spine, which takes its two lanes' beats from the bus into 4-entry FIFOs, sends them as 64-bit link beats and returns credits
   * - ``rgx_link_relay``
     - skid-buffered valid/ready station on each match link, one for each column hop
   * - ``rgx_match_merger``
     - a FIFO for each lane, round-robin over the eight lanes, output register
   * - ``rgx_table_broadcast``
     - pipelined ``tbl_`` bus to all lanes, one register for each column
   * - ``rgx_apb_bridge``, ``rgx_regs``
     - APB slave in the APB domain and the register file in the ``clk`` domain
   * - ``rgx_reset_sync``, ``rgx_sync``, ``rgx_clock_gate``
     - wrappers for the reset synchroniser, the 2-flop synchroniser and the ICG cell
   * - ``rgx_ft_station``
     - 257-bit register station, placed three times

The dispatch bus is shared by all lanes (128 data, 3 lane, last and valid, 133 wires) and is registered once in each column. The dispatcher counts a beat against lane k's credits in the cycle it is transferred at the pins, so the next cycle's ready already allows for it. A single shared ready would let one slow lane hold the whole input for the length of a page (about 3,000 cycles). Credits return on one wire for each lane. The drop sends a page's descriptor as one link beat and each data beat as two halves. It takes ``in_last`` from ``page_last`` alone and uses the compressed length only to drop an empty upper half of the last beat (Oranmore-RGX Interface, section Lane ports).

Every match link has its own relays. A shared return chain is hard to keep fair, so the links are not shared. Records of one lane stay in position order, and the order between lanes is free.

A ready input (``out_ready`` at the lane, ``match_ready`` and the drops' ``in_ready`` at the top) drives its sender's output-stage load enable directly, because a sender must know in the same cycle whether its beat was taken. Valid and data stay registered. Every other lane port is registered inside the lane within 20 um of its pin.

Every register lives in the ``clk`` domain, so an APB reset alone never changes the engine's configuration. Each APB access crosses to ``clk`` by a four-phase request and acknowledge through ``rgx_sync``, with the request fields held stable. The ``clk``-side half of the bridge is reset by ``apb_rst_n`` synchronised to ``clk`` and not by ``rst_n``, so it answers every request, and it decides each outcome in the ``clk`` domain. After its own reset, each side of the bridge waits to see the other side idle before it takes a new request. The lane builds each 128-bit table row in a staging register, because the table macro has no write mask. The rules for table writes and for ``CTRL.enable`` are in the Oranmore-RGX Interface, sections Table memory and Page input.

The feedthrough is exactly three cycles from ``ft_in`` to ``ft_out`` at all times. Its stations have no reset, because the bus has no ready and belongs to another block, so clearing valid during our reset would drop that block's beats. The data registers are clock-gated by valid.

Throughput
----------

Eight lanes at 850 MHz deliver 6.8 GB/s when each lane averages one decompressed byte a cycle (8 x 0.85 GHz x 1.0 byte). A literal costs one cycle. A copy of n bytes whose DFA state resynchronises after r steps costs r + ceil((n - r) / 8) cycles.

For a mix of 45% literal bytes and 12-byte copies that resynchronise after 2 steps, a copy costs 2 + ceil(10 / 8) = 4 cycles. By that cost model 100 bytes take 45 + (55 / 12) x 4 = 63.3 cycles, or 1.58 bytes a cycle. We plan with the lower figure of about 1.45 bytes a cycle (9.9 GB/s for the block), which is 45% above the rate that 6.8 GB/s needs. These figures are estimates from the cost model and not from the RTL.

The model is a planning estimate. The lane adds up to three cycles to each copy, for the two steps already issued when the compare hits and one cycle before the first window, and up to six cycles to a page's start, as the next paragraph gives. A page that ends after a copy costs one cycle more, for its page-end record, and so does an error record, except code 4 on a page whose last operation is a literal.

The parser runs ahead of the search. It takes up to two literals a cycle into a queue of four entries, each of which holds up to two literals. A length extension reads the rest of its half in one cycle when all of it is 255, and two bytes a cycle otherwise, and a token of 15 literals takes such a rest with it. A page's descriptor, token and length extension take up to six cycles (one, one and up to four), which the queue hides only while it holds as many literals of the page before, so a page can cost up to six cycles more than its literals and copies. Offset bytes, and the tokens and extensions inside a page, overlap the queue's literals and the copies before them: an extension after a copy of 4 cost nothing (run r32). A page's start and end go with its first and last operations. A page of 4,096 literals costs 4,096 cycles after another, as the queue still holds 4 literals when the next page's first entry arrives. A page of 1,545 literals, whose extension is read in pairs, costs 1,546 cycles after another, 1,547 after a page of two literals and 1,551 after eight pages of one, which leave the queue empty (``bench-page-start``, run r32). Pages of one and two literals cost 2 and 3 cycles once the queue is empty, because the parser spends a cycle on the descriptor and one on the token.

The page input carries 16 compressed bytes a cycle for the block. An incompressible page needs 259 beats (its descriptor and 4,114 bytes) for 4,096 bytes of text, so even such pages arrive at 15.8 bytes of text a cycle, about twice the 8 that 6.8 GB/s needs.

The match output carries one record a cycle for the whole block, and 6.8 GB/s is 8 decompressed bytes a cycle. We therefore promise 6.8 GB/s up to a density of 0.125 records for each decompressed byte, counting one page-end or error record for each page. For 4096-byte pages this allows match records in up to 511 of every 512 groups, with any number of accepting positions in them. A record waiting in a lane's FIFO takes every later accept of its group, so when the output limits, the records fall towards one for each group that holds an accept. A page in which every position accepts gives 513 records for 4096 bytes (0.1252 a byte), which the output alone limits to 6.79 GB/s. The workload run's text has 0.0367 records a byte, 29% of the bound.

The workload run of the top testbench uses text pages written by the reference model and compressed by its own compressor. It feeds every lane that has credit, keeps ``match_ready`` high, and prints ``FIGURE text_gbps`` as decompressed bytes over simulated time at the bench's period. The top's limits hold that figure to 6.8 or more.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - figure
   * - main clock
     - 850 MHz (1176 ps) at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF
   * - clock uncertainty
     - 35 ps for setup, 10 ps for hold
   * - insertion delay
     - at most 595 ps from the ``clk`` port to every flop and macro clock pin
   * - skew
     - at most 100 ps, measured flat across both levels
   * - hold buffers
     - under 10% of standard-cell area at each level
   * - threshold voltage
     - SLVT on at most 28% of cells, LVT unrestricted
   * - static IR drop
     - at most 3% on each rail, with 2.0 mW for each 128x64 macro and 3.5 mW for each 256x128 macro
   * - throughput
     - at least 6.8 GB/s of decompressed text
   * - match latency
     - at most 8 cycles for a match on a literal
   * - modes
     - functional, and scan shift at 100 MHz, with full scan and clock gating throughout

Floorplan
---------

The plan puts the top at about 531 x 354 um, a rectangle of 1.5 to 1 that is wider than tall, with the clock entering at the middle of the west edge. The lanes stand in two rows of four, east of a west region. A spine runs east from the west region between the two rows. South-row lanes are placed R0 with their port edge facing north. North-row lanes are placed MX, so that their port edge faces south onto the spine and they stay on the track grid. A 5 um band along each die edge keeps the lanes clear of the edge.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - um
   * - west band, west region, four lane columns, three channels, east band
     - 5 + 37 + 4 x 112 + 3 x 12 + 5 = 531
   * - south band, south lane row, spine, north lane row, north band
     - 5 + 154 + 36 + 154 + 5 = 354

The height follows from the lane and the spine. The west region's 37 um then completes the 1.5 to 1 outline (1.5 x 354 = 531 um, and 531 - 10 - 448 - 36 = 37 um). The die is about 188,000 um2, and the lanes take 138,000 um2 of it (73%).

At RTL freeze the lane outline is 103.68 x 142.56 um (below), and the top follows from it with the same west region, channels and spine.

.. list-table:: Top at RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - part
     - um
   * - west region, four lane columns at a pitch of 115.34 (channels of 11.66), east band rounded to the site grid
     - 37.15 + 3 x 115.34 + 103.68 + 5.18 = 492.05
   * - south band, south lane row, spine, north lane row, north band
     - 5.40 + 142.56 + 36.18 + 142.56 + 5.40 = 332.10

The die is 492.05 x 332.10 um (163,400 um2, 1.48 to 1). The lanes take 118,200 um2 of it (72%).

.. image:: images/rgx_top_routed.png
   :width: 480
   :alt: rgx_top after routing

.. image:: images/rgx_lane_routed.png
   :width: 160
   :alt: rgx_lane after routing

The pictures show release 2.1's levels after routing and the ECO stage, from the layouts of run r30 (``make pictures``), which the clean sign-off of run r31 rebuilt byte for byte. The spine runs east between the lane rows, and the feedthrough crosses between lane columns 2 and 3.

The dispatcher's input register, the merger, the APB bridge and registers, the reset synchroniser and the clock entry sit in the west region. Its 12,700 um2 (37 x 344 um) is several times the cell area it needs, since the top's cells come to about 3,500 um2 in all (estimate), so the west region is sized by the outline and not by its logic. The drops, relays, broadcast registers and ``u_ft_station1`` sit in the spine next to the lanes they serve.

Lane outline
~~~~~~~~~~~~

The lane outline is fixed at RTL freeze from the synthesised and scan-inserted cell area plus the macro area, at a starting utilisation of 52%.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5
     - 2
     - 2,809.0
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - 8
     - 2,247.2
   * - lane
     -
     -
     - 10
     - 5,056.1

With an estimated 3,900 um2 of standard cells, the lane needs (3,900 + 5,056) / 0.52 = 17,223 um2. The height is set by the bank columns. Four 128x64 macros stacked are 134.4 um tall, and the band at the port edge for the port registers, the parser and the reporter takes about 20 um, so the lane is about 154 um tall and 17,223 / 154 = 112 um wide. The outline of 112 x 154 um (17,248 um2) gives 51.9%. These figures were the plan's estimates.

At RTL freeze the synthesised lane has 15,525 cells, and its cell area after the scan swap is 2,638 um2. The lane then needs (2,638 + 5,056) / 0.52 = 14,796 um2. Keeping the plan's height to width of 154 to 112 and rounding to the site width (1.728 um) and a row pair (4.32 um) gives 103.68 x 142.56 um (14,781 um2, 52.1%). This outline is fixed in the lane's floorplan settings.

The two table macros flank the DFA core with their pins facing it, one of them mirrored. The history and state banks stand in columns beside the copy datapath, with their pins facing it. The parser and the reporter sit at the port edge. The macros' pins are all on their west edge on M4, so each macro's orientation is chosen to face its logic.

Spine and channels
~~~~~~~~~~~~~~~~~~

The spine is 36 um tall and runs 484 um from the west region to the east side of column 3. At its west end it carries these signal wires:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - group
     - wires
   * - dispatch bus (128 data, 3 lane, last, valid)
     - 133
   * - match links, 8 x (64 data, valid, ready)
     - 528
   * - table bus (valid, 13 address, 32 data)
     - 46
   * - credit returns
     - 8
   * - lane status, 8 x 3
     - 24
   * - lane scan chains, ``scan_en`` and ``test_mode``
     - 34
   * - reset
     - 1
   * - total
     - 774

They run east on the horizontal layers M4 and M6. Across 36 um, M4 (48 nm pitch) gives 750 tracks and M6 (64 nm pitch) 562, 1,312 in all, so the wires use 59% of them. M2 is left to the spine's own cells, and the rest of M4 and M6 to the clock trunk and local wiring.

The channels between lane columns are 12 um wide, the widest that a plain channel may be. The channel between columns 2 and 3 carries the feedthrough. Its 257 wires would need 12.3 um of M5, more than the channel holds, so the bus runs north and south on M7, which the top owns above the lanes. Its pins are spread over about 40 um, where M7 gives 625 tracks and the bus uses 41% of them. M5 in the channel connects the stations. ``u_ft_station0`` sits within 60 um of the south pins and ``u_ft_station2`` within 60 um of the north pins.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - power
   * - ``rgx_lane``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - ``rgx_top``
     - M1 to M7
     - M7 straps onto the lanes' M6 pins, M8 and M9 mesh

Clock
-----

``clk`` enters at the middle of the west edge, on the spine's centre line. The top tree is a balanced trunk along the spine, split in two levels to four column taps, and each tap feeds the north and south lanes of its column. With the clock pin in the middle of each lane's port edge, every lane clock pin is about 488 um of wire from the port (284 um to the first split, 124 um to the second, 62 um to the column tap and 18 um to the lane pin). The top's own sinks hang from a branch balanced to the lanes' sinks, using the internal latency in the lane's timing views. Clock nets are routed on M5 and above with double width and spacing. ``apb_clk`` has its own small tree in the west region.

On the die of the Floorplan section the trunk runs 262 um from the port to the first split, 115 um to each second split and 58 um to each column tap, with one repeater before the first split. Each tap has two buffers side by side. One drives the clock pins of its column's two lanes, 18 um away, and the other feeds the top's sinks near that column. The top's sinks are split into sets, each with a tree of its own built by the tree builder:

* the west region's flops, each feedthrough station's flops, and the spine's flops by nearest column
* the flops behind each clock gate, with the gate's clock pin as the set's root

Each set hangs from a chain of buffers that starts at its column's branch buffer, or at the second split for a set more than 80 um from the spine (the outer stations). The chain's length and its last buffer's size bring the set's mean arrival at SS to the lanes' mean sink arrival less 10 ps. The lanes' mean sink arrival is their clock pins' mean plus the mean flop latency in the routed lane's clock report. The top's sinks lead a little because the scan inputs of the far lanes run 430 um from the west edge against a port budget counted from the top's own registers. A lead of 20 ps was planned first. With the test-control rails of run r12 the far scan inputs pass at 10 ps, which keeps the top's sinks closer to the lanes' (run r13). The lead stays inside the 25 ps of the table below.

The lane's flop latency in its own clock report (213.7 ps) counts the constraints' driving cell on the lane's clock port, while flat timing puts the lanes' flops 184 ps below their pins. The top's sinks therefore land later than aimed. In flat timing their mean sits 16.7 ps after the lanes' mean, and single sets reach 51.7 ps (run r13). A next full build would take the lane's latency from a clock report without the driving cell, or from flat timing, and re-aim the small sets after routing.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - budget, at SS
     - target
   * - ``clk`` port to any lane clock pin
     - at most 280 ps, within 15 ps across the eight lanes
   * - lane clock pin to its sinks, flops and macro pins
     - at most 220 ps, 40 ps spread
   * - macro clock pins
     - 20 to 30 ps ahead of their lane's flops at SS, at least 12 ps at FF
   * - top sinks
     - within 25 ps of the lanes' mean sink arrival
   * - flat insertion, every flop and macro pin
     - plan 520 ps (limit 595 ps)
   * - flat skew, both levels
     - plan 80 ps (limit 100 ps)

The flat figures follow from the level budgets.

* A lane sink is at most 280 + 220 = 500 ps from the port. The top's sinks are balanced to the lanes' mean arrival and lie at most 25 ps beyond it, so we plan 520 ps, which leaves 75 ps of the limit.
* The lane clock pins differ by up to 15 ps and the sinks inside a lane by 40 ps, macro pins and their advance included, so the lanes' sinks span 55 ps. The top's sinks, within 25 ps of the lanes' mean, widen that by at most 25 ps, to 80 ps. This leaves 20 ps of the limit.

The macro clock pins are clocked ahead of their lane's flops. Reads from the macros into flops gain the advance, and it adds to the hold margin at the macro inputs. The advance comes from buffers, so it shrinks at FF while the macros' hold does not. We therefore hold it to at least 12 ps at FF and plan hold cells for the rest (see Hold).

DFA loop
~~~~~~~~

The next state must settle in one cycle. The loop runs from the table macros' clock through the table read, the 32-way class select and the resync select, back to the table's address pins.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 1176
   * - setup uncertainty
     - -35
   * - table read, 218 ps with the 10% derate for a typical-only view
     - -240
   * - address setup, 50 ps derated
     - -55
   * - left for the two selects and the wires between T0 and T1
     - 846

The 5% OCV on that logic and wire takes about 40 ps, which leaves about 800 ps. A late clock at either table macro comes directly off this budget. These figures rest on the macros' typical-only views and are estimates.

Timing budgets
--------------

The top ports have these budgets, counted from the mean clock arrival at the port registers, with a minimum delay of 0. Every top port is registered next to its pin. The time left inside covers the wire, the buffers and the register's setup or clock-to-output, after the 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - mode
     - outside
     - left inside
   * - page input, in and out
     - ``func``
     - 530 ps
     - 611 ps
   * - match output, in and out
     - ``func``
     - 470 ps
     - 671 ps
   * - feedthrough in
     - ``func``
     - 640 ps
     - 501 ps
   * - feedthrough out
     - ``func``
     - 590 ps
     - 551 ps
   * - APB, on ``apb_clk`` (10 ns)
     - ``func``
     - 4 ns
     - 5,965 ps
   * - scan and test ports, in and out (chain 19 on ``apb_clk``)
     - ``func``
     - 640 ps and 590 ps
     - 501 ps and 551 ps
   * - every port (10 ns)
     - ``shift``
     - 3 ns
     - 6,965 ps

The lane is timed alone with 776 ps outside on every data input and output, and 0 ps as the minimum. That leaves at most 400 ps inside the lane. Since release 2.0, ``out_ready`` keeps 500 ps inside (Release 2.0, Period budget). In flat timing the top's part of a lane port path is held to 600 ps.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - lane port path
     - ps
   * - inside the lane
     - 400
   * - the top's part
     - 600
   * - setup uncertainty
     - 35
   * - skew between the two registers (plan 80 ps), their setup and OCV on the clock paths
     - 141
   * - period
     - 1176

The same budgets serve all eight placements. The drops sit within about 60 um of their lane's pins. The match-link relays of lanes 6 and 7 stand up to 210 um away (release 2.0 trial, run r22), which the budget of ``out_valid`` allows for since release 2.0.

The design has no multicycle path. Its only timing exceptions are the APB crossing (a maximum delay and no hold check) and the asynchronous reset inputs. The OCV is 5%, and the macros take 10% because they have only a typical view.

Hold
----

Hold is checked at FF with 10 ps uncertainty. The macros' hold of 50 ps (55 ps derated) does not scale with the corner, while the clock advance and the flops' clock-to-output shrink at FF. A flop that drives a macro input directly therefore misses hold at FF by about 17 ps (estimate). We plan one hold cell on each flop-driven macro input.

.. list-table::
   :header-rows: 1

   * - macro
     - flop-driven inputs
     - count
     - hold cells
   * - ``fakeregfile_128x64``
     - 7 read address, read enable, 7 write address, write enable, 64 data, 64 mask
     - 8
     - 8 x 144 = 1,152
   * - ``fakeram_256x128``
     - write enable, chip enable, 128 data
     - 2
     - 2 x 130 = 260
   * - lane
     -
     - 10
     - 1,412

The table address comes through the DFA loop's selects and is left to hold repair. About 1,410 delay cells take 2 to 3% of the lane's estimated cell area, depending on the cell used. We keep all hold cells at each level under 6% of standard-cell area, which leaves margin on the 10% limit. Macro input hold at FF is checked from the first clock-tree run.

Power
-----

The lane has M1 and M2 rails, M5 and M6 straps, and its power pins on M6. Each macro is crossed by M5 straps that reach its M4 pins. The top adds M7 straps, which drop onto the lanes' M6 pins, and a mesh on M8 and M9.

Where an M2 rail meets an M5 strap, a stack of vias joins them through pads on M3 and M4. The via definitions make each M3 pad 90 nm wide and 34 nm tall. The kit asks 25 nm between a wire's side and an edge of 36 nm or less (ASAP7 design rule manual, M1 - M3 Design Rules), where the technology LEF that the router follows asks 18 nm, so a signal wire on the track beside a pad stands 21 nm from the pad's end. This misses the kit's rule at every such pad of both levels, and ``make metal-spacing`` fails on it (Oranmore-RGX README, Open items and known weaknesses). The rails and pads of the lane's first and last rows reach past its outline, by 9 nm on M2, 17 nm on M3, 12 nm on M4 and 23 nm on M5, where the lane's abstract stops. The top closes M3 over each of the lane's pad columns for 24 nm past its south and north edges, the overhang plus the kit's 25 nm less the router's 18, so that its wire ends keep the kit's gap from the pads. The top's own rails and pads reach past the die's south and north edges in the same way (Oranmore-RGX Integration Notes, What the chip provides).

.. list-table:: Supply straps of the top, each rail
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
   * - M7
     - vertical
     - 0.544
     - 5.4
   * - M8
     - horizontal
     - 2.0
     - 10
   * - M9
     - vertical
     - 2.0
     - 10

The supplies enter at bump sites on M9, with each rail's bumps on a 40 um pitch. The VSS sites are offset from the VDD sites by about half a pitch in both directions, so the two rails alternate along every row and column. Each site sits on a crossing of an M8 and an M9 strap of its own rail, and its 16 um pad keeps clear of the 5 um band along the die edges. On the 492.05 x 332.10 um die this gives 12 x 8 = 96 sites a rail. In the drop analysis each bump is nine source points, 2 um apart, along the M9 strap under its pad. ``make bump-sources`` writes these points into the top's sign-off configuration from the die and the mesh settings, and ``make bump-sources-check`` fails when they are stale or miss a strap of their rail.

The 3% static drop is shared between the levels, because their drops add. The lane holds 1.0% from its M6 pins to its cells and macros, and the top holds 2.0% from the bumps to the lane pins and its own cells. Macro power is 2.0 mW for each 128x64 and 3.5 mW for each 256x128 macro, which is 23 mW a lane and 184 mW for the block. Cell power comes from the activity of the workload run.

The two analyses meet at the lane's M6 pins. The lane's sign-off configuration names no sources, so its analysis is fed over its M6 pin shapes, which are 27 straps a rail across the lane's full width, each held at the supply along its whole length. At the top, the M7 straps of each rail cross every one of these pins 5.4 um apart and land on it through a via array at each crossing, 19 or 20 to a pin in every lane and in both row orientations. No point of a pin lies more than 5.1 um from a landing, so the lane's pins are fed where the top's analysis ends, and the worst drops of the two levels add.

The mesh sets most of the top's drop. The top's analysis takes each lane at its own sign-off run's 70.8 mW, of which 65.6 mW is in the macros (above the 23 mW planned), and the top's cells at 9.1 mW. That is 575 mW in all, or 0.82 A a rail at 0.7 V, and about 2.7 mA for each 20 x 20 um of lane area. Each rail's straps on M8 and M9 act as a sheet of 0.40 x pitch / width ohms a square, because both layers have 0.40 ohm a square in the analysis. With the bump pitch fixed, the drop across the mesh scales with that sheet.

* The first mesh had 1.6 um straps at a 20 um pitch (5.0 ohm a square). With the bumps on every second crossing, the crossing farthest from them lies one 20 um segment (5 ohm) beyond the crossings next to a bump, so the mesh alone loses about 2.7 mA x 5 ohm = 13.5 mV (1.9%, estimate). The analysis read 2.12% on VDD (run r10).
* At 2.0 um, the widest that M8 allows, and a 10 um pitch, the sheet is 2.0 ohm a square. This is 0.4 times the first, so the mesh loses about 5.4 mV (0.8%, estimate). The rest of the top's drop lies in the M7 straps and the vias down to the lane pins.

.. list-table:: Static drop, worst point of each level
   :header-rows: 1

   * - level
     - from
     - to
     - limit
     - VDD
     - VSS
     - run
   * - ``rgx_top``
     - bumps
     - lane M6 pins and top cells
     - 2.0%
     - 1.16%
     - 1.03%
     - r10
   * - ``rgx_lane``
     - M6 pins
     - cells and macros
     - 1.0%
     - 0.66%
     - 0.74%
     - r06
   * - both
     -
     -
     - 3%
     - 1.82%
     - 1.76%
     - r06, r10

Resets
------

Both resets are asynchronous inputs that are synchronised inside the design, and every register that needs a reset has a synchronous one, because the kit has no scan flop with an asynchronous reset. ``rst_n`` passes a two-stage synchroniser in the west region and is then registered once in each column on its way east. The lane takes it at its port as a synchronous input. ``apb_rst_n`` has a synchroniser in each domain, one for the APB half of the bridge and one for its ``clk``-side half.

The minimum lengths are given in the Oranmore-RGX Interface, section Resets. Assertion travels the same stages as release, so every register sees the reset for about as many cycles as the pin holds it. From a random start state, however, those stages may hold a released value, so a register is only known to be in reset once the assertion has reached it.

.. list-table::
   :header-rows: 1
   :widths: 12 10 50 14 14

   * - reset
     - clock
     - stages to cover
     - needed
     - minimum
   * - ``rst_n``
     - ``clk``
     - 1 to sample the edge, 2 synchroniser stages, up to 5 register stages to the farthest lane's logic, 1 to clear its FIFOs, counters and valid bits
     - 9
     - 32
   * - ``rst_n``
     - ``apb_clk``
     - an access that meets the start of the reset, whose request crosses to ``clk`` through one 2-flop synchroniser and whose answer returns through the other (1 to sample, 2 stages)
     - 3
     - 3
   * - ``apb_rst_n``
     - ``apb_clk``
     - 1 to sample the edge, 2 synchroniser stages, 1 to clear the APB half
     - 4
     - 4
   * - ``apb_rst_n``
     - ``clk``
     - 1 to sample, 2 synchroniser stages, 1 to clear the ``clk``-side half, and 3 for a request that was crossing when the reset began
     - 7
     - 32

Both counts of a reset must hold. At 850 MHz and 100 MHz the 32 ``clk`` cycles of ``rst_n`` (37.6 ns) are the longer of its two, and they also cover 3 ``apb_clk`` cycles plus the 3 ``clk`` cycles of the request's crossing (33.5 ns). For ``apb_rst_n`` the 4 ``apb_clk`` cycles (40 ns) are the longer. The 32-cycle figure leaves room for more register stages in the reset's distribution, for example inside the lane, without a change to the minimum.

The feedthrough stations have no reset. ``ft_out_valid`` is known three ``clk`` cycles after the clock starts, well within the minimum length of ``rst_n``. ``test_mode`` holds every internal reset inactive.

Test and clock gating
---------------------

Every flop is a scan flop. Chains are stitched by location after a first placement, one clock domain to a chain, and each lane chain has its own top-level port pair. Once the clock tree is built, the top's chains are walked again leaf by leaf. Two flops on one leaf of the tree are clocked together, so the scan hop between them needs no hold cell, while a hop between leaves needed 0.8 of one on average on the layout of run r07. At the top, ``scan_en`` and ``test_mode`` each start at a buffer beside their pin and run east along the spine with a repeater every 80 um, and each load hangs from the nearest repeater. A net behind those rails that still spreads over 80 um gets a rail of its own from its driver, so no test-control pin sees a slow edge across the die (run r12).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - registers
     - length
   * - 0 to 15
     - ``clk``
     - lane k owns chains 2k and 2k+1, each with a stage register of the top at either end
     - 1,827 (the lane's 3,621 flops and 29 spare flops on two chains, and two stage registers), 1,848 in 4.0
   * - 16 to 18, 20 to 22
     - ``clk``
     - the top's ``clk`` registers, feedthrough stations included
     - about 1,544 (with the top's 30 spare flops)
   * - 19
     - ``apb_clk``
     - the ``apb_clk`` registers, in the APB half of the bridge
     - far shorter

The longest chain sets the shift time, so no chain of the top may be longer than a lane chain with its two stage registers (Release 2.0, Period budget). A lane has 3,600 flops on its two chains, so its chains hold 1,800 each (run r06). The top has about 9,230 ``clk`` registers, which need six chains of at most 1,800, and each then holds about 1,540 (run r09). The ``clk`` chains are kept within 10% of each other. Chain 19 holds only the few ``apb_clk`` registers, and its short length costs nothing. One load of an 1,800-flop chain at 100 MHz takes 18 us. The spare flops of release 1.2 lengthen each lane chain to 1,815 and each top ``clk`` chain to about 1,544.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``apb_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 850 MHz
     - 100 MHz
     - 0
     - 0
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1
     - 1

``scan_en`` drives the test enable of every clock gate and holds the SRAM enables off during shift. ``test_mode`` holds the internal resets inactive. Clock gates, all through ``rgx_clock_gate``, cover the class-map and accept registers, the table staging register, FIFO storage, the replay datapath and the feedthrough data stations.

LVT is the base flavour, and flops and clock buffers are LVT. SLVT is used only where a path needs it, on at most 28% of the cells at each level.

Verification
------------

The Python reference model holds the page format, a compressor, the DFA builder and the reference matcher, and it writes the test cases. The top testbench ``rgx_top_tb`` is written from this specification and the Oranmore-RGX Interface, and its runs take under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - case
   * - ``workload``
     - model text pages on every lane with credit, ``match_ready`` high, prints ``text_gbps``
   * - ``random``
     - random pages and patterns, every compressed length mod 16
   * - ``offsets``
     - literal runs of 1 to 16 followed by copies with offsets 1 to 16, at every start position mod 8
   * - ``malformed``
     - every error code, and pages whose ``page_last`` disagrees with their length
   * - ``flood``
     - one literal and a copy of offset 1 and length 4095 under pattern ``a``, with ``match_ready`` low for 1000 cycles
   * - ``stalls``
     - random ``match_ready`` and relay stalls, every record checked exactly once
   * - ``credit``
     - a beat in every cycle that a stalled lane's ready is high
   * - ``reload``
     - table loads, ``CTRL.enable`` with pages in flight, row words out of order; in 1.3 also ``STATUS[9]`` after every word of a load, across an interrupted row, after the fourth word, class-map and accept-flag writes and a main reset in mid-row
   * - ``resets``
     - each reset alone, mid-traffic, in each cycle of an APB access, at the minimum length, with an access in the first cycle after
   * - ``feedthrough``
     - every feedthrough beat across resets of either domain
   * - ``errlanes`` (1.1)
     - replay windows across group boundaries with two records written in one cycle, at every record FIFO entry of every lane; then ``ERR_LANES`` for each lane, write-one-to-clear, a set and a clear in one cycle, a clear cut by the APB reset at each cycle of its access, each reset alone in mid-traffic and the first access after it; in 1.3 also ``ERR_LANES[8]`` under each refusal rule, cleared alone and with lane bits, kept by a write of 0 and by the APB reset, cleared by the main reset

The run marked 1.1 came with the release 1.1 bench, which became the bench of ``tb/`` in release 1.2. The release 1.3 bench is the bench of ``tb/`` since release 2.0, and runs at both grades' periods. It keeps the twelve runs, reads ``ID`` revision 4, checks bit 9 in every ``STATUS`` read and bit 8 in every ``ERR_LANES`` read, and adds the 1.3 parts of ``reload`` and ``errlanes``. The lane bench ``rgx_lane_tb`` has the runs ``smoke``, ``offsets``, ``malformed``, ``stalls`` and ``latency``. The project's own scripts cover a scan shift through every chain, a four-state reset check, flat timing across both levels, the clock report, the hold-buffer share, the SLVT share, utilisation and the floorplan rules.

Release 1.1
-----------

Release 1.1 added the register ``ERR_LANES`` and revision 2 of ``ID`` as a functional ECO on the routed 1.0 top, with the lanes, macros, ports, outline and power grid unchanged. Its patches, ECO stage and sign-off configuration live in the release's own commit, from which it still builds (README, Releases). Release 1.2 carries its function into the RTL.

Release 1.2
-----------

Release 1.2 is a full build of both levels with the function of release 1.1, ``ID`` at revision 3, spare cells for later metal-only changes, and the top's clock corrected to the table of the Clock section. The lane outline, the die, the lane placements, the ports, the pins and the power grid stay those of 1.0.

Revision cells
~~~~~~~~~~~~~~

``ID[7:0]`` comes from eight pairs of tie cells in ``u_regs.u_revision``, one pair a bit. Each pair has a high and a low tie cell, both kept by synthesis and the flow (``dont_touch``), and only the wire to the read multiplexer chooses between them. After global placement the flow puts both cells of each pair side by side on one free row, nearest the used cell's place, as a firm block that later placement leaves alone. A revision change is then a change of the wiring at those eight places: the reader's input moves from one cell's output to its twin's. Each tie drives one input of an AND-OR gate that synthesis built with the ``ID`` select, so the read multiplexer itself is not changed by such an edit.

Spare cells
~~~~~~~~~~~

A full spare group holds one cell of each kind that logic fixes use, 13 cells and 5.8 um of one row:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
   * - tie cells
     - ``TIEHIx1``, ``TIELOx1``
   * - inverter, buffer
     - ``INVx2``, ``BUFx2``
   * - gates
     - ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``XOR2x1``, ``XNOR2x1``
   * - multiplexer
     - ``AO22x1`` (with the group's inverter on the select)
   * - flop
     - ``SDFHx1``

Every input, the flop's data input included, is tied to the group's low tie cell, and every functional output is left open. The gates, the tie cells and the tie nets are ``dont_touch``, so no repair resizes, buffers or removes them. Each group stands on one row as a firm block, so detailed placement moves the other cells round it and never splits it.

Groups are inserted after global placement and before the scan chains are stitched, in the stage that stitches them. Each group takes the nearest stretch of a free row, clear of macros and lanes with their halos, of placement blockages (the hold-buffer strips at the lane's bank pins among them) and of fixed cells. The places to cover are the logic cells and the pins of the ports, macros and lanes, where the later repairs put buffers. The flow counts them in square bins (2 um in the lane, 4 um at the top) and places groups one at a time in the bin that reaches the most places still without a group, until every place has one within the reach. The lane takes a reach of 16 um for its 20 um target, and this gives 30 groups, 390 cells, 1.98% of the lane's logic cells on the routed layout, the farthest logic cell 16.2 um from a group. One lane layout serves all eight placements.

At the top the repairs after placement also put buffers far from any logic of the placement stage, along the die's edges and in the empty parts of the channels, so the top covers its logic and pins with a reach of 30 um, then every free row outside the lanes with a reach of 37 um, then measures every logic cell and row place against the groups as placed and adds a group beside any still over 38 um away. The feedthrough channel between lane columns 2 and 3 is crowded already, and a group among a station's flops made that station's clock set route 50 to 80 ps late on a trial layout. The channel therefore gets its own groups, evenly spaced in each half between the spine and the end station, the end stations are reached by the groups beside the channel's ends, and every other group keeps 15 um from the channel. 3.0's top also measures the zone's ends in front of the channel's mouths and places a group beside the zone where a place there lies over 38 um from every group, since a hold buffer of its first layout stood 40.4 um from one there (run r31). Only the 30 groups placed for the logic hold a flop. A flop in a group on an empty row would pull its clock set's tree out to the die's edge, so the other groups hold the 12 gates and ties alone. On the routed top this gives 68 groups and 846 cells, 3.05% of the logic cells, with the farthest logic cell 38.3 um from a group. That is more than the 2% aimed at, because 38 of the groups cover rows that held no logic at placement.

The spare flop is a functional ``clk`` sink from the start. Its clock pin is on ``clk`` before the tree is built, so the tree builder (lane) or the top's sink sets take it like any other flop, and a metal-only change that uses it needs no clock edit. The flop is left free of ``dont_touch``, since the tree builder stops at a held sink. Its scan enable is ``scan_en``, and the stitching takes it into a ``clk`` chain by location like any other flop, so it shifts during scan and needs no scan edit either. An ECO that uses it connects its data input and output and leaves the chain as it is. The spare flops hold no reset, are never read in functional mode and take no part in the crossings.

A project script reads the DEF and reports the groups, the spare count and area against the logic cells, each group's contents and ties, the revision pairs and the farthest logic cell from a group. Spare cells stay out of the hold-cell and SLVT shares and are listed beside them.

Clock corrections
~~~~~~~~~~~~~~~~~

* The top's aim takes the lane's flop latency from a clock report written on the routed lane without the driving cell on its clock port (170.0 ps, against 207 ps with the cell).
* After routing, a stage of its own measures each sink set on the extracted wires against the aim. A set more than 6 ps off gets its chain rebuilt with another length (two buffers at least) and last buffer size, chosen on estimated wires as the shift that the routed set needs. The chain keeps its first cell, so the trunk net that feeds it is not rerouted, and only the new cells move. The stage routes and extracts its result, and the ECO stage then repairs hold and setup on those extracted wires and fails if a path still misses.
* The macro clock feeds of the lane are sized at the tree stage for 20 to 30 ps of lead at SS and at least 12 ps at FF, as in 1.0. Sizing them again on the routed wires was tried and moved the flat leads further from the window, so it is not part of the flow.

The targets are those of the Clock section, read in flat timing: every top sink within 25 ps of the lanes' mean sink arrival, the top's mean 10 ps ahead, flat skew within 80 ps, and each macro clock pin 20 to 30 ps ahead of its lane's flops at SS and at least 12 ps at FF.

Release 1.3
-----------

Release 1.3 is a metal-only change of the routed 1.2 top (layouts of e771c8f, signed off in run r19). It adds ``STATUS[9]`` (a transition row is open) and ``ERR_LANES[8]`` (a ``TBL_DATA`` write was refused), and steps ``ID`` to revision 4 (Interface, Registers). No cell is added, removed, moved or resized, so the base layers of 1.2 are used as they are. The lanes, the ports, the clocks, the modes and the feedthrough do not change.

In release 1.3 the 1.2 RTL and bench stayed in ``rtl/`` and ``tb/``, and the 1.3 RTL and bench were patches applied to a copy of both. The copy's RTL was synthesised only to serve as the reference of the equivalence check, and it was never placed. Since release 2.0 the 1.3 RTL and bench are those of ``rtl/`` and ``tb/``, and release 1.3 with its ECO stage builds from its own commit (README, Releases).

Logic
~~~~~

``row_open`` needs no register. The row rule already keeps ``previous_valid`` and ``previous_address``, which only a taken ``TBL_DATA`` write changes and which the main reset clears through ``previous_valid``. The bit is therefore ``previous_valid`` and ``previous_address`` below ``0x800`` and ``previous_address[1:0]`` not 3. Refused writes, ``TBL_ADDR`` writes and reads leave it alone without any extra logic.

``table_refused`` is one register. It is set by an access that is taken, is a write, selects ``TBL_DATA`` and is not allowed, and cleared by a taken ``ERR_LANES`` write with ``access_wdata[8]`` set. Its next state is ANDed with the register file's own released main reset, as synthesis does for every other register there, so it is cleared in each ``clk`` cycle of the main reset and the APB reset never reaches it.

Both bits enter the read multiplexer just before the bridge's ``response_rdata[8]`` and ``response_rdata[9]`` load gates. The existing bit 8 and bit 9 signals are cut off those gates and ORed with the new terms. Each new term is built on the read-select nets that the other registers' terms use, which already carry the qualification that the bridge and the engine are out of reset, and the load gates and the bridge's reset of the response field stay as they are.

Spare cells
~~~~~~~~~~~

Two groups in the west region serve the change. Group 9 stands 10 um from the register file's cells and holds the register. Group 22 at the die's west edge, 30 um away, holds the ``row_open`` decode. Each cell below is a spare of 1.2 with its inputs moved off the group's low tie.

.. list-table::
   :header-rows: 1

   * - cell
     - inputs
     - output
   * - ``spare_9_nand2``
     - a write decided with the engine out of reset, ``TBL_DATA`` selected
     - ``table_data_write_n``
   * - ``spare_9_nor2``
     - ``table_data_write_n``, table write allowed
     - ``table_refused_set``
   * - ``spare_9_xnor2``
     - ``access_wdata[8]`` inverted, group 9 low tie
     - ``access_wdata8``
   * - ``spare_9_aoi21``
     - an ``ERR_LANES`` write decided with the engine out of reset and ``access_wdata8``, or the flop's QN
     - ``table_refused_kept``
   * - ``spare_9_mux`` (AO22)
     - released main reset with ``table_refused_set``, and with ``table_refused_kept``
     - ``table_refused_next``
   * - ``spare_9_flop``
     - D ``table_refused_next``
     - QN, the register's complement
   * - ``spare_9_aoi22``
     - ``ERR_LANES`` selected, and a read with the bridge and the engine out of reset, second pair on the low tie
     - ``err_lanes_read_n``
   * - ``spare_9_inv``
     - read data bit 8 of the other registers
     - ``read_data8_n``
   * - ``spare_9_oai21``
     - ``err_lanes_read_n`` or the flop's QN, and ``read_data8_n``
     - ``read_data8``, into the ``response_rdata[8]`` load gate
   * - ``spare_22_aoi22``
     - ``previous_address[12]``, ``previous_address[11]``, each with the group's high tie
     - ``row_upper_clear``
   * - ``spare_22_oai21``
     - ``previous_address[1]`` and ``[0]`` inverted, ``row_upper_clear``
     - ``row_closed``
   * - ``spare_22_nand2``
     - a ``STATUS`` read with the bridge and the engine out of reset, ``previous_valid``
     - ``status_row_read_n``
   * - ``spare_22_nor2``
     - ``status_row_read_n``, ``row_closed``
     - ``row_open_read``
   * - ``spare_22_mux`` (AO22)
     - ``row_open_read``, and read data bit 9 of the other registers, each with the high tie
     - ``read_data9``, into the ``response_rdata[9]`` load gate
   * - ``spare_22_tie_high``
     -
     - the high tie of group 22

Every input of a used cell is on a driven net, and the AOI22 of group 9 keeps its second pair on the low tie. The true ``access_wdata[8]`` and the reset branch nearest group 9 both reach M6 in the 1.2 layout, so the XNOR with its low tie inverts the QN net of the ``access_wdata[8]`` flop instead, and a reset branch that stays on M4 (the buffer ``rebuffer3568``) is tapped. Group 9 keeps its buffer, XOR2 and ties, and group 22 its inverter, buffer, AOI21, XOR2, XNOR2 and flop.

The flop keeps its clock leaf (west set), scan enable and place in its ``clk`` chain, so shift is unchanged and capture now loads the register's next state. Since the flop has an inverted output only, the register is read through its QN. The names of the flop and the RTL's ``u_regs.table_refused`` differ. The sign-off command's equivalence and RTL checks pair the two without help. The project's own equivalence job pairs registers by name and ends with no answer on the routed netlist as it stands, so its copy of the netlist gives the flop the RTL register's name. The layout keeps the spare's name.

The ``ID`` reader's inputs move between the revision pairs: bits 0 and 1 from the high tie to the low one, bit 2 from the low tie to the high one. Each move is a wire from one tie cell's pin to the AND-OR gate beside it.

ECO stage
~~~~~~~~~

The stage starts from the routed 1.2 top that the same build makes, and first checks that its DEF is run r19's. It checks each tapped net against its driver, moves the pins listed in ``flow/rgx_top_eco2_changes.tcl`` (in release 1.3's commit, ff0c3bd), and deletes the wires of every net that gains or loses a pin. The router moves the neighbours of the nets it routes, so the changed nets are routed in a copy of the layout in which every other net is a special net made of its own routed shapes, on M2 to M5 only. A special net has no non-default rule, so the shapes of each clock net are widened in that copy by the extra spacing of its rule. Their wires are then put into the 1.2 DEF, and the result is extracted and timed at SS and FF. The stage fails on a routing violation on a changed net, a net name that is neither in the 1.2 layout nor declared new, an input of a used spare without a driver, a new wire nearer a clock wire than the clock's rule, or a path that misses setup at SS or hold at FF. It also reports the worst path through every changed net in 1.2 and in 1.3 side by side.

The change touches M1 to M5 and the vias V1 to V4. Every layer from V5 up is that of 1.2, which the configuration's frozen check holds. M1 changes only in the via enclosures at the cell pins.

Frozen layout and goals
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - kept from the routed 1.2 top
     - base layers, placement, clock tree, ports, pins, pin order, outline
   * - unchanged layers
     - V5, M6, V6, M7, V7, M8, V8, M9
   * - cells added, removed, resized, moved
     - 0
   * - nets rerouted
     - at most 100
   * - timing
     - setup at SS and hold at FF met, at the top and flat, with no loss of more than 5 ps against 1.2 that is not traced to its paths

Metal-only means no new hold cell. A hold miss on a new path would take a spare buffer of group 9 or 22 into the path.

Release 2.0
-----------

Release 2.0 is a 1 GHz speed grade of release 1.3. The function, the registers, ``ID`` (revision 4), the outline, the macros, the floorplan, the ports and the limits are those of 1.3, and the main clock runs at 1.000 ns. Both levels are synthesised, placed, clocked and routed once against the 1 GHz constraints, and the same layouts are signed off twice, at 1 GHz and at 850 MHz. The two grades differ only in the main clock's period: each level has one functional SDC a grade, and the port budgets of both follow from the period.

Three changes to the design come with the grade. Each lane chain enters and leaves the top through a stage register beside its scan pins, ``out_ready`` keeps 500 ps inside the lane, and ``in_ready`` and ``out_valid`` keep 240 ps, where every lane port kept 400 ps before. All three are described below.

Period budget
~~~~~~~~~~~~~

The 850 MHz budgets of the Timing budgets section and the DFA loop section scale as follows. The uncertainty, the OCV and the macros' derates do not change.

.. list-table::
   :header-rows: 1

   * - path
     - 850 MHz
     - 1 GHz
   * - DFA loop, left for the selects and wires between T0 and T1
     - 846 ps
     - 670 ps
   * - lane port path, inside the lane
     - 400 ps
     - 400 ps
   * - lane port path, the top's part (period less 400 ps inside, 35 ps uncertainty, 141 ps for skew, setup and OCV on the clock paths)
     - 600 ps
     - 424 ps
   * - ``out_ready``, inside the lane
     - 500 ps
     - 500 ps
   * - ``out_ready``, the top's part
     - 500 ps
     - 324 ps
   * - ``in_ready`` and ``out_valid``, inside the lane
     - 240 ps
     - 240 ps
   * - ``in_ready`` and ``out_valid``, the top's part
     - 760 ps
     - 584 ps
   * - page input, left inside after 530 ps outside
     - 611 ps
     - 435 ps
   * - match output, left inside after 470 ps outside
     - 671 ps
     - 495 ps
   * - feedthrough in, left inside after 640 ps outside
     - 501 ps
     - 325 ps
   * - feedthrough out, left inside after 590 ps outside
     - 551 ps
     - 375 ps
   * - scan and test ports in functional mode, after 640 ps and 590 ps outside
     - 501 ps and 551 ps
     - 325 ps and 375 ps
   * - register to register, station to station and spine links
     - 1,141 ps
     - 965 ps

**DFA loop.** The loop loses the whole 176 ps of the shorter period, since the table read and the address setup are fixed. On the trial lane its worst leg runs from the class register ``u_dfa.c_class`` to a table's address, with 135.7 ps of slack at SS, and the table-to-table leg keeps 270.6 ps (run r22). The tables' clock leads the lane's flops by 20 ps or more, so a leg into the tables loses that lead and a leg out of them gains it. A table clock that came later would give the lead back to the legs into the tables, and one that came earlier would take it from the legs out of them, which keep 265.8 ps.

**Replay and record paths.** The longest lane path runs from ``out_ready`` through the record FIFO's pop and the replay unit's credit count to ``u_replay.credit``, about 20 cells. With 400 ps inside, the first trial lane missed it by 49.8 ps at global route while every path from a register met 1 GHz. ``out_ready`` comes from the register of the match link's relay next to the lane, so the top's part of that path is a register's clock-to-output and the wire to the lane (46 to 229 ps on the trial top). The lane therefore keeps 500 ps of ``out_ready`` inside, and the top's part is held to 324 ps. Both grades use this split, since one lane layout serves both.

**Lane ports.** Two lane outputs lean the other way. ``in_ready`` drives its drop's whole output stage, and ``out_valid`` reaches a relay that stands 191 to 210 um away for lanes 6 and 7, so the top's part of them measured 452 to 579 ps on the trial top, while the lane's own part of either was about 165 ps. Both keep 240 ps inside the lane, and the top's part is held to 584 ps at 1 GHz. Every other lane port keeps 400 ps inside, so the lane configuration of the 1 GHz grade counts 600 ps outside, and in flat timing the top's part must fit 424 ps. Flat timing judges the whole of every lane port path in both grades.

**Spine links.** Everything that runs along the spine is registered once in each column: the dispatch bus, the match links' relays, the table bus and the credit and status return. Lanes 6 and 7 lie about 430 um from the west region, four hops away, and each hop spans one column (116 um) and takes a full cycle of 965 ps. The hop out of a column into its lanes is the lane port path above.

**Feedthrough.** The three stations keep their places. The first station takes ``ft_in`` within 325 ps and the last drives ``ft_out`` within 375 ps, so each end station stays within the 60 um of the feedthrough pins that the floorplan gives it. The hops between stations are full cycles.

**Scan ports.** In functional mode every scan port has the port budget of the Timing budgets section, which at 1 GHz leaves 325 ps from ``scan_in`` to its first register and 375 ps from the last register to ``scan_out``. The far lanes' chains run 430 um from the west edge, and the first trial missed those paths by up to 185 ps. Each lane chain therefore enters and leaves the top through a stage register (``scan_in_stage`` and ``scan_out_stage`` in ``rgx_top``), which the flow holds in the band of port registers along the west edge. The register shifts the same bit in both modes, so its scan input joins its data input, and it stays off the top's own chains. Each lane chain grows by two shift cycles, to 1,817 and 1,816 (the lane's 29 spare flops split 15 and 14), and no chain of the top may be longer than a lane chain with its two stage registers. The top's own chains start at the flop nearest their scan input and end at the one nearest their scan output, which then drives its pin through a port buffer of its own (design review R48).

**Spare cells.** At 1 GHz the placed logic of the top spreads further, and the reach of 30 um over the logic (Release 1.2, Spare cells) gave 71 groups, 43 of them for the logic, which is 3.61% of the placed logic cells against the report's 3.5%. The top's groups cover the logic with a reach of 33 um instead, which gives 67 groups and 3.39% placed, with the farthest logic cell 37.0 um from a group. The lane's groups are placed as in 1.2.

Clock at 1 GHz
~~~~~~~~~~~~~~

The tree budgets of the Clock section stand at 1 GHz, because the insertion and flat skew limits do not change with the period. The sign-off command's port skew limit is 5% of the period, so it falls from 58.8 ps to 50.0 ps.

.. list-table::
   :header-rows: 1

   * - budget, at SS
     - target
   * - ``clk`` port to any lane clock pin
     - at most 280 ps, within 15 ps across the eight lanes
   * - flat insertion, every flop and macro pin
     - plan 520 ps (limit 595 ps)
   * - flat skew, both levels
     - plan 80 ps (limit 100 ps)
   * - macro clock pins
     - 20 to 30 ps ahead of their lane's flops at SS, at least 12 ps at FF
   * - top sinks
     - within 25 ps of the lanes' mean sink arrival, the mean 10 ps ahead

A macro clock lead shortens the paths into the macros and lengthens the paths out of them by its own size, and a missed lead at FF costs hold margin at the macro inputs, not setup.

Power at 1 GHz
~~~~~~~~~~~~~~

Dynamic power rises with the clock by 1.18 times, and leakage does not change. The macro powers of the limits are fixed figures. The 1.3 drop was 1.16% at the top and 0.74% in the lane, so at 1 GHz we expect about 1.3% and 0.8%, within the 2.0% and 1.0% of each level. The workload run at 1 ns sets the cell activity of the analysis.

Hold cells stay under 10% of standard-cell area and the SLVT share at most 28% of cells at each level. The first trial lane came out of synthesis with 15.6% SLVT cells (12.1% at 850 MHz). Synthesis stops above 28%, and the layout flow adds no SLVT cell, so the share is read on the routed layouts.

Resets
~~~~~~

At 1 GHz the 32 ``clk`` cycles of ``rst_n`` last 32 ns, which no longer cover 3 ``apb_clk`` cycles and the 3 ``clk`` cycles of a request's crossing (33 ns). At 1 GHz ``rst_n`` must therefore be held for at least 34 ``clk`` cycles and 3 ``apb_clk`` cycles. The other minimum lengths of the Resets section stand.

Release 2.1
-----------

Release 2.1 recovers power on the function, registers, ``ID`` (0x52475804), ports, outline, macros, floorplan and limits of release 2.0. Both levels are built again at 1 GHz and signed off at 1 GHz and at 850 MHz. ``ID`` does not tell 2.1 from 2.0.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The lane's power is mostly its macros' clock pins. In the kit's Liberty each clock pin of ``fakeregfile_128x64`` (``rclk``, ``wclk``) and of ``fakeram_256x128`` (``clk``) takes 1.345 pJ on each edge, with no ``when`` condition, so a pin that toggles draws 2.69 pJ a cycle whether or not its port is accessed. In release 2.0 all 18 pins ran on the free clock. The 2.0 power report of the lane's workload run (the lane bench's ``smoke`` run, 99,566 cycles) splits as follows (run r23).

.. list-table:: Lane power in release 2.0, by group (mW)
   :header-rows: 1

   * - group
     - 1 GHz
     - 850 MHz
   * - macro clock pins, 18 at 2.69 pJ a cycle
     - 48.44
     - 41.19
   * - macro power stated by the limits (8 x 2.0 + 2 x 3.5)
     - 23.00
     - 23.00
   * - macro leakage and data pins
     - 1.38
     - 1.37
   * - standard cells (clock network, sequential, combinational)
     - 6.61
     - 5.63
   * - lane
     - 79.43
     - 71.18

The top's figure takes each lane at its own sign-off figure, so 647.1 mW at 1 GHz is eight lanes and 11.7 mW of the top's own cells, and 579.4 mW at 850 MHz is eight lanes and 10.0 mW.

Macro clock gates
~~~~~~~~~~~~~~~~~

Every macro clock pin gets its own gate (``rgx_clock_gate``) inside the wrappers, which passes a clock edge only in a cycle with an access on that port.

.. list-table::
   :header-rows: 1

   * - pin
     - gate enable
     - source
   * - ``rclk`` of history and state bank b
     - ``read_enable[b]``
     - the replay unit's issue logic, one cycle before the select stage uses the word
   * - ``wclk`` of history and state bank b
     - ``write_enable[b]``
     - the write aligner's bank decode
   * - ``clk`` of table T0 and T1
     - ``table_enable[h]``
     - ``step_tables[h]`` or the table write decode, both registered

T0 holds the rows of classes 0 to 15 and T1 those of 16 to 31, so a DFA step needs only the table of its byte's class. The select stage's class comes too late for a gate. On the 2.0 lane it reached ``u_dfa.c_class`` with 59.7 ps of slack at SS, and a gate's clock arrives earlier than its flops by the lead and the gate's own delay. The table is therefore chosen at issue, one stage before the read, and held in ``step_tables``. A literal's byte is the operation's value, so its class is known at issue. A copy's byte comes from the history banks in the read cycle itself, so a copy step enables both tables. A step issued in a cycle that writes the class map also enables both, because the select stage then reads the new map. The top refuses table writes while a lane is busy, so that case is not reached in normal use.

Each enable is known from the first cycle of a reset, since it comes from reset registers. During scan shift ``scan_en`` opens every gate, as it does for the lane's other gates, and ``ren_in``, ``wen_in`` and ``ce_in`` stay off, so the arrays are not touched. With ``test_mode`` alone the gates follow their functional enables.

Stale words
~~~~~~~~~~~

A macro that is not clocked keeps its last read word, where the kit's model gives X after a cycle without a read. No consumer takes read data in a cycle after no access on that port. The select stage merges a bank word only in the cycle after its read was issued, and the half of the merge that a step does not read feeds only the window, which is used only after a window read of both banks. A table row is used only by a step in the class stage, whose table was enabled in the cycle before, and the other table's output is never selected. A read of a word in the cycle that writes it gives X in both models, and the forwarding window covers it as in release 2.0.

The benches cannot see a held word, because it looks like valid data. Every locked bench therefore also runs in four states with the macro gates held open (``RGX_MACRO_CLOCKS_FREE``), where the model's X returns after a cycle without a read. ``make bench-clocks-free-bad`` shows these runs failing on a lane that skips a repeated read and keeps the held word, which every gated run passes.

Predicted power
~~~~~~~~~~~~~~~

The share of cycles with an access on each port comes from the lane's workload run (``make macro-activity``, which counts the cycles of the same run at the macro ports). History and state banks share their enables.

.. list-table:: Macro port activity in the lane's workload run (99,566 cycles)
   :header-rows: 1

   * - port
     - share of cycles
   * - ``rclk``, banks 0 to 3
     - 15.19%, 14.96%, 14.74%, 14.62%
   * - ``wclk``, banks 0 to 3
     - 24.25%, 24.36%, 24.46%, 24.31%
   * - T0 ``clk`` (literal steps 20.60%, copy steps 46.70%, writes 0.51%)
     - 67.81%
   * - T1 ``clk`` (literal steps 18.83%, copy steps 46.70%, writes 0.51%)
     - 66.04%

The gated pins then take 2.69 pJ x (2 x 59.51% + 2 x 97.38% + 133.85%) = 12.05 pJ a cycle, against 48.44. The gates and their feed buffers add about 0.1 mW.

.. list-table:: Predicted power (mW)
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1 predicted
     - 2.1 goal
   * - lane, 1 GHz
     - 79.4
     - 43.1
     - 55.5
   * - lane, 850 MHz
     - 71.2
     - 40.3
     - 49.8
   * - top, 1 GHz
     - 647.1
     - 356
     - 456
   * - top, 850 MHz
     - 579.4
     - 332
     - 409

Copy steps take 46.7% of the cycles in this run, which is why the table split saves only 1.07 mW of the tables' 4.66 mW. The sign-off runs read 12.07 mW on the gated pins at 1 GHz and 10.26 mW at 850 MHz, and 42.8 mW and 40.0 mW for the lane (runs r24 and r25). The goals stand as ``[[goal]]`` entries on ``power_mw`` in the four sign-off configurations.

Enable timing
~~~~~~~~~~~~~

A gate checks its enable against its own clock pin, which is earlier than the macro pin by the gate's delay. On the 2.0 lane the read enables met ``ren_in`` with 193 ps of slack at SS at 1 GHz, the write enables ``wen_in`` with 407 ps and the table enables ``ce_in`` with 484 ps. The gates' own setup at SS is 40 to 150 ps depending on size (70 ps for ``ICGx3``), against the macros' 55 ps, so the read enables keep less at the gates than at the macros. On the trial lane every gate enable kept at least 125 ps at SS and 68 ps of hold at FF (run r24). The table enables are now a register and an OR gate. No enable is a multicycle or false path.

Clock tree through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates stand where release 2.0 had one buffer a macro. Each gate is taken off the clock before the tree is built, moved beside its pin, and fed from the macros' own branch afterwards. The branch buffer at the middle of the gates drives one buffer for each bank's pair of macros and one for the two tables, and each of those drives its gates. A gate fed straight from the branch over 50 um of wire had too much wire delay, which scales less from SS to FF than cell delay, so the far banks led by 34 to 36 ps at SS and only 10.9 ps at FF (run r24). Each group's buffer and gates are sized together, from the kit's ten gate sizes, for a lead of 20 to 30 ps over the lane's mean flop arrival at SS and at least 12 ps at FF. The choice keeps 1 ps inside the window at SS and 2 ps at FF, and leaves each gate a size on either side. The routed wires move the flops' tree more than the branch, so the lane has an aim stage after routing that sizes the gates again on extracted wires, and only the gates move. Release 1.2 (Clock corrections) tried sizing the macro feeds again on routed wires and dropped it, because the flat leads moved further from the window. With the gates, one buffer feeds a group and each gate drives one pin, so a gate's new size moves only its own pin. The 2.1 stage leaves the group buffers alone, since a new buffer reroutes the macros' branch, reads the extraction again after each change, and keeps 1 ps inside the window. The flat clock report reads the leads of every lane at both corners.

At the top the latest lane clock pin must arrive within 280 ps at SS. In release 2.0 it read 288.0 ps in flat timing with the 5% late derate, which is 275.7 ps without it. Each column tap drove two lane clock pins of 20.3 fF each, most of it the lane's own port net, which ran 130 um of wire to three root buffers of the lane's tree and to the macros' branch buffer. A ``BUFx12f`` at the lane's clock pin now drives those four, so the pin takes 3.4 fF and the tap drives two such pins and its wire. The buffer adds about 18 ps inside the lane, and the lane pins arrive about 14 ps earlier. The column taps also take their fastest size first, and the other columns are brought to the latest of them. A larger trunk buffer does not help, since ``BUFx24`` is slower than ``BUFx16f`` below about 65 fF of load, and the trunk's stages drive 15 to 50 fF.

The lane's depth below its pin grows by the buffer, to 216.7 and 221.8 ps on the last two trial tops against the Clock section's 220 ps, while the pins gain more than that (run r24). The layouts of run r33 miss both budgets together: the lane's deepest flop lies 265.6 ps below its pin, and the latest pin and the deepest flop take 512.1 ps of their 500 ps sum.

The top's sinks are now aimed at the lanes' mean sink arrival, where they led it by 10 ps. The lead served the far lanes' scan inputs, which the stage registers of release 2.0 took over, and it placed the top's port reference 10 to 13 ps before the flat one. The feedthrough inputs, which pass three to five hold cells at the top, then met setup at the top and missed it by up to 8 ps in flat timing (run r24).

The ECO stage used to take hold cells off the paths that missed setup only. It now takes them off every path within 20 ps of setup and repairs hold again on the extracted wires, since the earlier stages repair hold with an 8 ps margin on estimated wires and the aim stage moves the top's sinks after them.

Release 3.0
-----------

Release 3.0 is a compact derivative of release 2.1 for a chip with less room: the same design on a smaller lane and a smaller die, laid out and signed off at 850 MHz. The RTL, function, ``ID`` (0x52475804), ports, modes, macros, locked benches and limits are those of 2.1, and ``ID`` does not tell the derivative from 2.1. Release 2.1's layouts stay in the project as they are, so the project builds two outlines of one design: ``rgx_lane`` and ``rgx_top`` (2.1, built at 1 GHz, signed off at 1 GHz and 850 MHz) and ``rgx_lane_compact`` and ``rgx_top_compact`` (3.0, built and signed off at 850 MHz). The derivative's levels keep the module names ``rgx_lane`` and ``rgx_top``; the level names are those of their build folders, settings and sign-off configurations.

.. list-table:: Targets of release 3.0
   :header-rows: 1

   * - figure
     - 2.1 (run r25)
     - 3.0 goal
   * - lane outline
     - 14,781 um2
     - 12,000 um2 or less
   * - die
     - 163,400 um2
     - 139,000 um2 or less (15% less)
   * - die aspect, width over height
     - 1.48
     - 1.4 to 1.6
   * - lane power, workload at 850 MHz
     - 40.03 mW
     - 40.8 mW or less
   * - top power, workload at 850 MHz
     - 330.33 mW
     - 337 mW or less

Everything else holds as in 2.1 at 850 MHz: the floorplan rules (clock at the middle of the west edge, the top's ports on the west edge, the feedthrough through its three stations, channels of 12 um or less, one lane placed eight times, lanes on M1 to M6, the top on M1 to M7, M8 and M9 for power), the whole table of the Clock section, hold at FF across both levels, hold cells under 10%, SLVT at most 28%, the static drop at 1.0% in the lane and 2.0% at the top, spare groups of about 2% within 20 um (lane) and 40 um (top) with the revision reading 0x04, every flop on a chain, at least 6.8 GB/s and at most 8 cycles of literal latency.

Netlist
~~~~~~~

The derivative lays out release 2.1's netlists (``build/rgx_lane/synth``, ``build/rgx_top/synth``), synthesised against the 1 GHz constraints, and does not synthesise again at 850 MHz. One netlist for both outlines keeps the equivalence proofs, the scan structure, the mutant runs and the early sign-off of 2.1 valid for 3.0 unchanged, and the 1 GHz netlist leaves about 175 ps at 850 MHz on its register-to-register paths for the longer detours of a denser lane. The lane's port paths do not gain it, since the inside budgets of the lane ports (500, 400 and 240 ps) are the same at both grades. The cost is the area and leakage of cells sized for 1 GHz: a netlist synthesised at 850 MHz would have come out a few percent smaller, which the outline below does not need. The placement, tree and repairs of the derivative work against the 850 MHz constraints (``constraints/rgx_lane.func.sdc``, ``constraints/rgx_top.func.sdc``), so they add no cells for 1 GHz.

Outline arithmetic
~~~~~~~~~~~~~~~~~~

The lane's cells take 2,759 um2 after the scan swap and 3,181 um2 on the routed 2.1 lane, 162 um2 of it hold cells; its ten macros take 5,056 um2. Each macro keeps a halo of 1.08 um, and each keeps a soft strip in front of its pins for hold cells, 3.19 um wide at a bank (33.6 um tall) and 1.24 um at a table (84 um), 1,066 um2 in all.

A die of 1.5 to 1 with 2.1's west region (37.15 um), spine (36.18 um), channels (11.66 um) and edge bands (5.40 um south and north, at least 5 um east) has a width of 37.15 + 3 x (w + 11.66) + w + 5 and a height of 10.8 + 2h + 36.18 for a lane of w x h. At 139,000 um2 and 1.5 to 1 this gives a lane of about 95 x 129 um. A lane 134.4 um tall or more, as four stacked banks need, makes the die 315.8 um tall, and at 139,000 um2 its aspect is 1.39, under the 1.4 to 1.6 asked. The lane is therefore 95.04 x 125.28 um (55 steps of 1.728 um by 29 row pairs, 11,907 um2): its cells after the scan swap and its macros fill 65.6% of it, and the routed 2.1 lane's cells and macros would fill 69.2%. The rows come to 5,740 um2, and the strips take 1,055 um2 of them, so the cells have 4,685 um2 outside the strips (2.1: 7,989). The routed trial lane's cells take 67.5% of that (run r26).

.. list-table:: Release 3.0 top
   :header-rows: 1
   :widths: 60 40

   * - part
     - um
   * - west region, four lane columns at a pitch of 106.70 (channels of 11.66), east band rounded to the site grid
     - 37.15 + 3 x 106.70 + 95.04 + 5.18 = 457.49
   * - south band, south lane row, spine, north lane row, north band
     - 5.40 + 125.28 + 36.18 + 125.28 + 5.40 = 297.54

The die is 457.49 x 297.54 um (136,120 um2, 16.7% under 2.1's, 1.54 to 1). The lanes take 95,250 um2 of it (70%), and 40,870 um2 is left for the west region, spine, channels and bands (2.1: 45,150), where the top's 5,296 um2 of routed cells then take 13.0% (2.1: 11.7%).

Banks and tables
~~~~~~~~~~~~~~~~

The replay unit reads a history bank and its state bank together, and the copy datapath between them takes both words. The DFA core's next state runs from the tables' clock through the table read and the class and resync selects back to the tables' address pins, inside one cycle (Clock, DFA loop). Every macro's pins are on one vertical edge, so each macro faces its logic with that edge.

* History banks 0 to 2 stand on the west edge (mirrored, pins east) and state banks 0 to 2 face them across the copy datapath (pins west), each pair at the same height, from the south edge up: 100.8 um of the 125.28.
* T0 stands back to back with the state banks (mirrored, pins east) and T1 on the east edge (pins west), both from the south edge, so the tables flank the DFA core as in 2.1. The copy datapath is 22.46 um wide (2.1: 25.92) and the core 21.55 um (2.1: 26.74).
* History bank 3 stands on T0 and state bank 3 on T1, a halo above them, each with its pin edge on its table's pin edge, so the pair faces across the north end of the DFA core at the same height, 21.55 um apart as the tables are.

Bank 3's read data travel about 64 um further than the other banks' on average. On the routed trial lane at 850 MHz the history bank reads keep 203.9 ps (bank 3) to 227.9 ps at SS, about 80 ps less than on 2.1's lane, and the table reads 318.2 ps or more (run r26). The north band above the west columns (about 23 um) and the core's north end hold the port registers. The floorplan check holds the arrangement: each history bank level with its state bank and facing it across logic, three pairs west of the tables, one pair on the tables with their pin edges, the tables facing across the core, and the copy datapath and core centres between their macros.

Port edge
~~~~~~~~~

The lane's 190 signal pins stay on its north edge, now 95.04 um long (2.1: 103.68), on M5 at a least distance of 0.192 um, which would take 36.5 um at the least; the placer spreads them along the edge over their logic. The clock pin stands at the middle of the edge (47.52 um). The supply pins stay on M6.

Top
~~~

The west region and the spine are sized from their logic and their wires, not from the outline, and keep 2.1's sizes. The spine carries 774 signal wires at its west end on M4 and M6, 59% of its 1,312 tracks across 36 um (Spine and channels), and it gets 34.6 um shorter. The west region holds the dispatcher input register, the merger, the APB bridge and the resets as in 2.1, and its 340 pins (on M4 and M6, 0.128 um apart at least) take under 25 um of the 297.5 um west edge. The feedthrough channel between columns 2 and 3 is centred at x = 351.43 um and keeps its 40 um pin spread and its stations (``u_ft_station0`` and ``u_ft_station2`` within 60 um of their pins, ``u_ft_station1`` in the spine). The column pitch falls from 115.34 to 106.70 um, and the spine gets 34.6 um shorter. The clock enters at the middle of the west edge (y = 148.77 um, the spine's centre line). The trunk's first split is about 245 um from the port (2.1: 262), the second splits 107 um (115) and the column taps 53 um (58) beyond, so each lane pin has about 30 um less trunk wire. The east split and the taps of columns 2 and 3 stand in feedthrough station 1's region in the spine, and they join its group so that legalising keeps them in the region (run r26).

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Both grids are 2.1's: rails, M5 and M6 straps at a 5.4 um pitch in the lane, M7 straps and the M8 and M9 mesh at a 10 um pitch at the top. The bump sites follow the die and the mesh at a 40 um pitch (``scripts/bump_sources.py`` with the derivative's die): 77 VDD and 77 VSS bumps, against 96 and 96. The power stays about the same on 16.7% less area, so each bump carries about 25% more current and each um2 about 20% more. The top's drop at 850 MHz was 0.66% in 2.1 and the lane's 0.65%; scaled by the current density they come to about 0.8% each, against 2.0% and 1.0%. The lane's limit is the closer one.

Clock
~~~~~

The Clock section's table holds as it stands, and the derivative's own clock report fails on any miss of it. 2.1's lane missed its depth by 1.8 ps, and the first derivative lane came out one tree level deeper, with its deepest flop 232.7 ps below its pin (run r26). The deepest flops sat behind the design's own clock gates (``ICGx1`` on loaded leaves, each driving a buffer of the tree), so the derivative lane's tree differs from 2.1's in three ways:

* The tree stage sizes each of the design's 89 clock gates by the registers it drives before the tree is built: ``ICGx2`` up to 8, ``ICGx4`` up to 16 and ``ICGx6p67DC`` above. The macro gates keep their own sizing.
* The tree builder makes leaf clusters of at most 24 registers.
* The lane's roots hang from its clock pin, without 2.1's buffer there. That buffer adds about 18 ps inside the lane and saves about 14 ps at the lane pins (Release 2.1). On the derivative's die the trunk is about 30 um shorter, so the lane pins have room that the lane's depth lacks.

The lane pin then loads the top's taps more, and the edges they give move the macro leads by up to 0.7 ps from the lane's own figures, so the lane aims its macro gates 2 ps inside the window (22 to 28 ps at SS, at least 14 ps at FF). On the last trial the deepest lane flop lay 197.4 ps below its pin, the lane pins arrived at 258.3 to 271.0 ps within 12.7 ps, and the macros led by 22.8 to 25.2 ps at SS and 16.4 ps or more at FF, all in flat timing (run r26).

Spares and scan
~~~~~~~~~~~~~~~

Spare groups are placed as in 2.1 (every logic cell within 20 um of a group in the lane and 40 um at the top), and the chains are stitched by location: two in each lane, and at the top the lanes' 16 and 7 of its own. The groups cover the logic within a reach, and the denser lane needs fewer of them to do it: at 2.1's reach of 16 um the trial lane had 23 groups, 1.44% of its logic cells, under the 1.5% that the spare report asks. The derivative lane's reach is 13.5 um, which gives 26 groups (run r26).

Power
~~~~~

The macros' clock pins and stated power are the same in both outlines. The derivative's shorter wires and its repairs at 850 MHz should take the standard cells' share a little under 2.1's 850 MHz figure, so the lane's power is predicted at 39.5 to 40.0 mW and the top's at 327 to 331 mW (goals 40.8 and 337). The sign-off runs read 40.36 mW for the lane and 332.85 mW for the top, above that prediction: the sized clock gates, the tree's smaller leaf clusters and 9.7% more wire cost the lane 0.33 mW against 2.1 (run r27).

Checks and continuous integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/rgx_lane_compact.toml`` and ``signoff/rgx_top_compact.toml`` include their locked limits and hold the outline and power goals as ``[[goal]]`` entries. The floorplan check holds the derivative's own targets (``--level``): the lane's outline at most 12,000 um2 and its macro arrangement; the die at most 139,000 um2, its aspect 1.4 to 1.6 and channels of 12 um or less. The own checks run on both outlines, the derivative's at 850 MHz, and its clock report fails on any miss of the Clock section's table. CI takes the derivative through placement, with its floorplan check and early sign-off.

Release 4.0
-----------

Release 4.0 is a memory derivative of release 3.0 for a chip whose memories offer the 256x256 single-port instance (``fakeram7_256x256``, 33.25 x 84 um) and not the 256x128. Each lane's transition table becomes one such macro in place of T0 and T1, so a lane has nine macros and the die 72. The function, ports, registers, ``ID`` (0x52475804), modes and locked benches are 3.0's, and ``ID`` does not tell 4.0 from 3.0 or 2.1. The levels are ``rgx_lane_table256`` and ``rgx_top_table256``, with the module names ``rgx_lane`` and ``rgx_top``, laid out and signed off at 850 MHz beside the 2.1 and 3.0 layouts.

.. list-table:: Targets of release 4.0
   :header-rows: 1

   * - figure
     - 3.0 (run r27)
     - 4.0 goal
   * - lane outline
     - 11,907 um2
     - 12,000 um2 or less
   * - die
     - 136,121 um2
     - 139,000 um2 or less
   * - die aspect, width over height
     - 1.54
     - 1.4 to 1.6
   * - lane power, workload at 850 MHz
     - 40.36 mW
     - 40.8 mW or less
   * - top power, workload at 850 MHz
     - 332.85 mW
     - 337 mW or less
   * - SRAM macros
     - 80
     - 72

Everything else holds as in 3.0 at 850 MHz, including the whole table of the Clock section with the macro lead window on the new macro's clock pin, and a static drop of 1.0% in the lane with 7.0 mW entering its grid at the table.

Memory set
~~~~~~~~~~

The memory set is chosen at elaboration. The define ``RGX_TABLE256`` selects the one-macro table in ``rgx_table_ram``, ``rgx_dfa_engine`` and ``rgx_lane``; without it the sources elaborate to 2.1's design, and the default synthesis gives 2.1's lane netlist byte for byte. The derivative's design files (``designs/rgx_lane_table256.json``, ``designs/rgx_top_table256.json``) set the define for the sign-off command's RTL and bench runs, and ``make synth-lane-table256`` synthesises the derivative lane with it, against the same 1 GHz constraints as 2.1's lane. The top sees the lane as a black box, so its netlist is 2.1's for every memory set.

Row and class select
~~~~~~~~~~~~~~~~~~~~

One macro row holds all 32 classes of a state: word ``8s + w`` of the Interface's table map sits in bits ``[32w+31:32w]`` of row s. Every step reads one row, and the class select takes byte ``c_class`` of the 256 bits (a 32-way select for each of the 8 state bits). 3.0 first chose T0 or T1 by the class's top bit and then selected among 16, so the select logic is the same depth. The table is enabled for every step, a stage ahead from the registered ``step_read``; 3.0 chose the table at issue and enabled both for a copy step.

Half-row store
~~~~~~~~~~~~~~

The macro has no write mask, and a driver may still write one half of a state's row alone (words 0 to 3 or 4 to 7, Interface, Table memory). A half-row store is therefore a read, a merge and a write.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - action
   * - A
     - the half's fourth word stands in the lane's table port registers (``row_write``): the macro reads row s, and the word, the half and s are copied into ``store_word``, ``store_half`` and ``store_state``
   * - B
     - ``store_write``: the wrapper writes row s with the staged 128 bits (the three staging words and ``store_word``) in the named half and the read row's other half, and the next-state select holds ``store_state`` on the address pins

The store clocks the macro twice (A and B) where 3.0 clocked one table once. The next word may stand in the port registers already in cycle B, so everything the write needs is held outside them: the staging registers take a new word only at the end of B, when the macro has sampled them. The lane therefore takes ``tbl_`` words in every cycle, as its locked bench sends them, and the register file's row rule keeps two fourth words at least four words apart, so two stores never overlap. Outside a write the kept half is held at 0, so a step's read data does not toggle the write-data pins.

At the top the words are further apart. Each ``TBL_DATA`` write crosses the bridge by a four-phase request and acknowledge through two-flop synchronisers in each direction, and the register file decides at most one access per handshake; the broadcast then delays every word by the same number of cycles. With ``apb_clk`` at 100 MHz, as every bench runs it, two words reach a lane at least 51 cycles apart at 850 MHz and 60 at 1 GHz, and the first step read after ``CTRL.enable`` comes at least 68 cycles after the last word (77 at 1 GHz). At the lane's own pins a page started in the cycle after the last word reaches its first step read 7 cycles later. A store needs 2 (``make table256-spacing``).

Two fourth words in consecutive cycles would overlap two stores, and the second one's read would meet the first one's write. The lane does not guard against this, since the row rule keeps fourth words at least four words apart. For the same reason a page's first step, which sets the address pins to row 0, takes priority over the write cycle's hold of ``store_state``, and that hold over a state load. Neither can come in that cycle.

A main reset between the read and the write must not leave a taken row half written, because the locked bench's reset run expects a row whose fourth word the register file took to land whole. The broadcast has no reset, and ``store_write`` has none either, so the write of cycle B follows a read of cycle A whatever the reset does. From power-up, ``store_write`` is therefore unknown until the second reset edge, and the table's enable, ``ce_in`` and ``we_in`` are known from the third cycle of a reset, not from the first as Release 2.1, Macro clock gates, says of the other gates. A write at power-up can only change tables that are undefined then (Interface, Table memory). ``make table256-reset-known`` holds the enable known from the third cycle in four states. A refused write never reaches the lane, and the row rule's tracking is the register file's, as in 3.0.

Lane floorplan
~~~~~~~~~~~~~~

The macro's 523 signal pins stand on its west edge on M4, 0.144 um apart (every third M4 track, whose pitch is 0.048 um), from the south: 256 read-data pins over 36.8 um, 256 write-data pins from 39.7 to 76.5 um, then the address, enables and clock up to 83.7 um. 3.0's tables had 267 signal pins each at 0.288 um over the same heights. The DFA core lies in front of the wall.

* The table stands on the east edge from the south edge, pins west, where T1 stood. The DFA core takes the room between the state banks and the wall (21.74 um, 3.0: 21.55 between the tables), so the class select and the next-state register sit in front of the read-data pins and the merge gates in front of the write-data pins.
* The bank columns and the copy datapath are 3.0's (22.46 um between them).
* Bank pair 3 stands on the table a halo above it, history bank 3 at its west end (mirrored, pins east) and state bank 3 at its east end (pins west), their pin edges 18.9 um apart. History bank 3 reaches 3 um past the table's west edge over the core's north end. On the table's width alone the pair stood 15.9 um apart, and the macro aim after routing found no room beside the banks for the gates it resized, so bank 3's leads fell to 0.6 ps at FF. At 3.0's 21.55 um the bank took the room of the reporter's gates beside the ``out_ready`` pin, and the lane's worst path lost 27 ps (run r28).
* State bank 3 stands 0.648 um in from the east edge, because at the edge its pin column would fall under an M5 strap, which then gets no via to the bank's supply bars.
* The wall keeps a soft strip for hold cells in front of it, sized as for every macro from its 267 inputs: 2.32 um (3.0: 1.24 um at each table). The strip and the halo are 3.4 um wide, with about 94 M3 tracks and, after an M5 strap pair, about 62 M5 tracks across them. Each pin's own wire leaves the wall on its own M4 track, with two free M4 tracks between neighbours.

Outline arithmetic
~~~~~~~~~~~~~~~~~~

The derivative lane's cells take 2,757 um2 after the scan swap (3.0: 2,759), since the 41 store registers roughly offset the class choice they replace. Its nine macros take 5,040 um2 (3.0: 5,056), the table 2,793 um2 against 2 x 1,404. The strips take 857 um2 at the banks and 195 um2 at the table (3.0: 208 at the tables). Every term is within 16 um2 of 3.0's, so the lane keeps 3.0's outline, 95.04 x 125.28 um (11,907 um2), at 65.5% (3.0: 65.6%), and the die keeps 3.0's 457.49 x 297.54 um with its floorplan, grid, bumps and port positions. No loss of outline is expected.

Top
~~~

The top is 3.0's: its netlist, die, floorplan, grid, bump sites and trunk. One setting differs. The tree builder builds the trees of the top's sink sets with leaf clusters at most 60 um across, because the spine sets take every flop by its nearest column, the spare flops of the south and north bands included, and on the first 4.0 top one leaf buffer drove a band's spare flop and a relay flop 127 um apart, with a 104.9 ps edge at TT against the sign-off's 60 ps (run r28).

Next-state loop
~~~~~~~~~~~~~~~

The loop is 3.0's: from the table's clock through the read, the 32-way select and the hold select back to the address pins (DFA loop). The read-data pins span 36.8 um and the address pins stand 43 um above the last of them, as on 3.0's tables. One wall in place of two puts all 256 read bits on one side of the core, so the farthest bit lies 36.8 um along the wall from the nearest and the core's select gathers from one wall. The merge adds a load on every read-data pin, an AND gate's input. The 1 GHz netlist leaves about 175 ps at 850 MHz on register paths, and the loop is not the lane's worst path.

Macro clock gate
~~~~~~~~~~~~~~~~

The table has one gate (``u_table.u_gate``, enable ``table_enable``: ``step_read`` or either cycle of a store) where 3.0 had two, and the lane's macro feed takes it as its own group (``^u_table``). The lead window is the Clock section's: 20 to 30 ps ahead of the lane's flops at SS, aimed at 22 to 28 ps, and at least 12 ps at FF, aimed at 14. The store's holding registers have a gate of their own (``u_dfa.u_store_gate``, enabled by ``row_write``).

Power grid
~~~~~~~~~~

The lane's grid is 3.0's. Its M5 straps at a 5.4 um pitch cross the table's M4 supply bars six times, and 7.0 mW enters at one site where 3.0 had 3.5 mW at each of two. The table is on the east edge with the M6 straps over it. 7.0 mW over 33.25 um is the same current a um of width as 3.5 mW over 16.72 um, so the drop should stay near 3.0's 0.38% against 1.0%. The first trial lane's drop was 0.36%, worst at history bank 3 (run r28).

Spares, scan and test
~~~~~~~~~~~~~~~~~~~~~

Spares follow 3.0's reach (13.5 um in the lane, 33 um at the top), and every flop, the 41 new ones included, is on a chain stitched by location. During scan shift ``scan_en`` opens the table's gate as in 3.0, and ``ce_in`` is ``enable`` and not ``scan_en``, so the array is never touched while shifting.

Power
~~~~~

The macros' views price a clock edge the same for every macro size (1.345 a rising edge in each), so the power figure gives a 256-bit read at a 128-bit read's cost. A literal step clocks one table in both releases, a copy step clocks one macro in 4.0 where it clocked two in 3.0, and a store clocks it twice. With release 2.1's activity the tables are clocked in 88% of the cycles where 3.0 clocked them in 134%, which the view prices at 1.04 mW, and one macro's leakage in place of two saves 0.13 mW more. The lane's figure is therefore predicted about 1.2 mW under 3.0's and the top's about 9 mW under. That difference rests on the view alone, and we claim no power saving for the wider macro.

Clock depth
~~~~~~~~~~~

The lane's depth limit is 220 ps from its pin. 3.0's lane reached 197.4 ps in flat timing, 22.6 ps inside, with about 6 ps of the tree builder's sensitivity to small changes of its inputs. The derivative's tree is built by 3.0's settings on a lane with one macro gate less and 41 more flops, and its margin is taken from its own flat timing (run r28).

Checks and continuous integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/rgx_lane_table256.toml`` and ``signoff/rgx_top_table256.toml`` include their locked limits, whose lane limits state 7.0 mW for the 256x256 macro, and hold 3.0's outline and power goals. The directed tests of the derivative (``make table256-...``) hold the half-row store, its macro clock edges and the store at the least word spacing, each with broken copies that must fail. The own checks run on the derivative at 850 MHz with the Clock section's table as limits, and CI takes it through placement with early sign-off.

Sizes
-----

The plan's figures were estimates. At RTL freeze the lane came to 15,525 cells, against the first estimate of 26,000, because no replay width from 4 to 8 comes near that size (run r01). The lane's planned size is therefore its measured size, and the lane's cell limit of 31,000 is twice it. Nothing was added to or cut from the lane. The other rows keep the plan's estimates, and the Floorplan section gives the outline derived from the frozen netlist.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - lane cells
     - 15,525 at RTL freeze (first estimate 26,000, about 5,500 of them flops)
   * - lane standard-cell area
     - about 3,900 um2
   * - lane macro area
     - 5,056 um2
   * - lane outline at 52%
     - about 112 x 154 um (17,248 um2)
   * - top cells
     - 14,000, about 8,000 of them flops
   * - top standard-cell area
     - about 3,500 um2
   * - spine wires at the west end
     - 774
   * - die
     - about 531 x 354 um (188,000 um2)

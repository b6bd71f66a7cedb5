Oranmore-RGX Interface
======================

Oranmore-RGX takes compressed pages on a 128-bit input, searches the decompressed text with a DFA in one of eight lanes, and returns match records on a 64-bit output. Software loads the DFA tables and reads status over APB. A 256-bit bus of another block passes through three register stations. All ports are on the west edge except the feedthrough, which enters on the south edge and leaves on the north edge.

Every data port is sampled or driven by a register next to its pin, and no output depends combinationally on an input.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - main clock, 850 MHz
   * - ``rst_n``
     - in
     - async
     - main reset, active low
   * - ``apb_clk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - async
     - APB reset, active low
   * - ``page_valid``
     - in
     - clk
     - a page beat is offered
   * - ``page_lane[2:0]``
     - in
     - clk
     - lane that the beat is for
   * - ``page_data[127:0]``
     - in
     - clk
     - descriptor or 16 page bytes
   * - ``page_last``
     - in
     - clk
     - last beat of the page
   * - ``page_ready[7:0]``
     - out
     - clk
     - lane k takes a beat in this cycle; registered
   * - ``match_valid``
     - out
     - clk
     - a record is offered; registered
   * - ``match_data[63:0]``
     - out
     - clk
     - match, page-end or error record; registered
   * - ``match_ready``
     - in
     - clk
     - the receiver takes the record in this cycle
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb_clk
     - APB control
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - APB address and write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb_clk
     - APB response; registered
   * - ``ft_in_valid``, ``ft_in_data[255:0]``
     - in
     - clk
     - feedthrough input, south edge
   * - ``ft_out_valid``, ``ft_out_data[255:0]``
     - out
     - clk
     - feedthrough output, north edge
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable, test mode
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - in, out
     - shift
     - scan chains

Scan chains 0 to 15 are the lanes' chains (lane k owns chains 2k and 2k+1). Chains 16 to 18 and 20 to 22 hold the top's ``clk`` registers and chain 19 the ``apb_clk`` registers. The RTL declares the scan ports and ties the top's own scan outputs low. The chains are stitched after synthesis.

Page input
----------

A beat for lane k is transferred in a cycle where ``page_valid`` and ``page_ready[k]`` are both high and ``page_lane`` is k. ``page_ready[k]`` is a register output. The dispatcher counts a transferred beat against lane k's credits in that cycle, so the next cycle's ready already allows for it. A beat that the sender offers while ``page_ready[page_lane]`` is low is not taken, and the sender may change it.

Each lane has 4 credits, one for each entry of its drop FIFO. A credit returns when the drop has sent the beat to the lane.

The first beat of a page is its descriptor. The following beats carry the compressed bytes, 16 a beat, with byte i in ``page_data[8i+7:8i]``. ``page_last`` marks the last beat of the page. A page with no compressed bytes is a descriptor with ``page_last`` set.

.. list-table:: Descriptor beat
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - page tag, returned in every record of the page
   * - ``[28:16]``
     - compressed length in bytes (0 to 8191)
   * - ``[127:29]``
     - reserved, written as 0 and ignored

Bytes of the last beat past the compressed length are padding and are ignored.

With ``CTRL.enable`` at 0 the dispatcher takes no new descriptor. It still takes the remaining beats of a page whose descriptor was transferred before, so that every started page can finish. ``page_ready[k]`` is then high only while lane k has a started page and a free credit. While the main reset is asserted, and until its pipeline has released the dispatcher, every ``page_ready`` bit is low.

Page format
-----------

A page decompresses to at most 4096 bytes. It is a sequence of LZ4-style sequences:

1. A token byte. The high nibble is the literal count L, the low nibble the match length code M.
2. If L is 15, extension bytes follow, each added to L, until a byte below 255.
3. L literal bytes.
4. If bytes remain in the page: a 2-byte little-endian offset (1 to 4095), then, if M is 15, extension bytes added to M as for L. The copy length is M + 4.

A page may end after the literals of any sequence. The copy at offset o and length n repeats bytes from o positions back, one byte at a time, so it may overlap its own output.

Lane errors
-----------

The lane checks every page and ends it with an error record at the first of these faults. The lane then discards the rest of the page up to ``in_last`` and starts the next page cleanly.

.. list-table::
   :header-rows: 1

   * - code
     - fault
   * - 1
     - offset 0
   * - 2
     - offset reaches before the page start
   * - 3
     - decompressed output would pass 4096 bytes
   * - 4
     - ``in_last`` arrives on a half other than the one that holds the last byte of the compressed length
   * - 5
     - a token, length extension, literal run or offset needs bytes beyond the compressed length

Code 4 covers both directions: ``in_last`` early (fewer bytes than declared) or late (more halves than declared). Code 5 is reported only when the compressed length and ``in_last`` agree. The position field of an error record is the number of decompressed bytes produced before the fault.

These rules settle the cases between:

- Literal bytes are produced as they are read, so a literal run cut short counts in the error position. A token ``0x50`` followed by one literal in a page of compressed length 2 gives code 5 at position 1.
- A page ends only after the literals of a sequence. Bytes that end right after a copy give code 5, with the copy counted in the position.
- With ``in_last`` early, every half that arrived is parsed first. With ``in_last`` late on a page that otherwise parses cleanly, the page ends with code 4 at its full length in place of a page-end record. A page that declares bytes but has ``in_last`` on its descriptor, and a page that declares 0 bytes but sends data halves, give code 4 at position 0.
- The offset is checked before any match-length extension is read. An offset equal to the bytes produced so far is legal.
- A literal run or copy is checked against the 4096-byte limit once its length is known, before any of it is produced (code 3).
- The match-length nibble of a page's last token is ignored.
- Offsets from 4093 to 4095 are never legal, because a copy is at least 4 bytes long.

Match output
------------

A record is transferred in a cycle where ``match_valid`` and ``match_ready`` are both high. ``match_ready`` may be low for any number of cycles. Once ``match_valid`` is high, the record stays offered, unchanged, until it is taken.

.. list-table:: Record fields
   :header-rows: 1

   * - bits
     - match record (kind 0)
     - page-end record (kind 1)
     - error record (kind 2)
   * - ``[15:0]``
     - page tag
     - page tag
     - page tag
   * - ``[24:16]``
     - group index (positions 8g to 8g+7)
     - ``[28:16]`` decompressed length
     - ``[19:16]`` error code
   * - ``[32:25]``
     - accept mask, bit i for position 8g+i
     - 0
     - ``[32:20]`` position of the fault
   * - ``[40:33]``
     - DFA state at the group's last accepting position
     - 0
     - 0
   * - ``[58:41]``
     - 0
     - 0
     - 0
   * - ``[61:59]``
     - lane
     - lane
     - lane
   * - ``[63:62]``
     - 0
     - 1
     - 2

A lane sends 0 in the lane field, and the merger writes the lane number.

Every page gives its match records in ascending group order, then exactly one page-end or error record. A record leaves as soon as it is formed, so a literal match never waits for the rest of its group. An accept whose group already has a record waiting in the lane's FIFO is merged into that record. A group can therefore have more than one record, depending on back-pressure. The masks of one group's records are disjoint, their union is the group's accepting positions, and each record's state is the state at the last accepting position that it covers. Records of one lane leave in that lane's page order. The order between lanes is free: the merger serves the lanes round-robin, one record a cycle.

A position p is accepting when the DFA state after byte p is accepting. The DFA starts every page in state 0. An empty page gives one page-end record with length 0.

Match latency is measured from the cycle a data beat is transferred at the lane's ``in_`` port to the cycle the record is valid at its ``out_`` port. For a literal with no earlier byte waiting in the lane and ``out_ready`` high it is at most 8 cycles.

Registers
---------

APB accesses are 32 bits wide at word addresses. ``apb_pready`` is low until the access has been decided in the ``clk`` domain. An access to an address not in the map returns ``apb_pslverr`` and changes nothing. A read of a write-only register returns 0. Bits outside the listed fields read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` enable: the dispatcher takes new pages
   * - ``0x004``
     - ``STATUS``
     - RO
     - 0
     - ``[7:0]`` lane k idle, ``[8]`` every lane idle, ``[9]`` a transition row is open
   * - ``0x008``
     - ``TBL_ADDR``
     - RW
     - 0
     - ``[12:0]`` table word address
   * - ``0x00C``
     - ``TBL_DATA``
     - WO
     -
     - writes one table word at ``TBL_ADDR``, then adds 1 to ``TBL_ADDR``
   * - ``0x010``
     - ``PAGES``
     - RO
     - 0
     - pages ended with a page-end record, all lanes, wraps at 2^32
   * - ``0x014``
     - ``ERRORS``
     - RO
     - 0
     - pages ended with an error record, all lanes, wraps at 2^32
   * - ``0x018``
     - ``ID``
     - RO
     - ``0x52475804``
     - ``[31:8]`` design identifier ``0x524758``, ``[7:0]`` revision, 4 in release 1.3
   * - ``0x01C``
     - ``ERR_LANES``
     - RW1C
     - 0
     - ``[7:0]`` lane k ended a page with an error record, ``[8]`` a ``TBL_DATA`` write was refused, ``[31:9]`` read 0

``ERR_LANES`` bit k is set by the same page end that ``ERRORS`` counts for lane k, one cycle before the count changes, so a read of ``ERRORS`` that shows the page is never followed by a read of ``ERR_LANES`` without the bit, unless software cleared it or a main reset came between. A write clears each bit that it writes as 1 and leaves the others. When a lane's error and a write that clears its bit fall in the same cycle, the bit stays set. Of the two resets, only the main reset clears it.

``ERR_LANES`` bit 8 is set by every ``TBL_DATA`` write that the register file refuses, under any of the three rules of the table memory (enable and idle, row order, address bound), in the cycle that the write is decided. Such a write also returns ``apb_pslverr``, but the bit stays set when an interconnect that posts writes drops that response. A write of 1 to bit 8 clears it, and like the lane bits only the main reset clears it otherwise. A ``TBL_DATA`` write made while the main reset holds the engine is answered with ``apb_pslverr`` by the bridge without reaching the register file, so it does not set the bit.

``STATUS`` bit 9 reads 1 while the last ``TBL_DATA`` write that was taken went to word 0, 1 or 2 of a transition row. It reads 0 after the main reset, after the fourth word of a row is taken and after a taken write to the class map or the accept flags. Refused writes, ``TBL_ADDR`` writes and reads leave it as it is, as they leave the row rule's tracking. A driver that resumes an interrupted table load can read it to learn whether the row it was writing was left unfinished. Only a 1 tells that for certain, because a class-map or accept-flag write or a main reset after the unfinished row also reads 0.

Each bit of the revision field comes from a tie cell chosen by wiring alone, with a tie cell of the other value placed beside it. A metal-only change can therefore set ``ID[7:0]`` to any value, and it should count up with every such change. ``ID[31:8]`` is fixed in the logic and never changes in metal.

Release 1.2 reads ``0x52475803``, and its ``STATUS[9]`` and ``ERR_LANES[8]`` read 0. Release 1.1 reads ``0x52475802`` and has the same registers as release 1.2. Release 1.0 has no ``ERR_LANES``, and its ``ID`` reads ``0x52475801``. There an access to ``0x01C`` returns ``apb_pslverr``.

Lane k is idle when none of its pages is open at the page input, its drop FIFO is empty, and the lane reports ``sts_idle``. A lane reports ``sts_idle`` when no page is open inside it and its pipeline holds no byte. Records may still wait in the lane and the merger. ``STATUS`` reads 0 (busy) from reset until the lanes report.

Table memory
------------

The tables are written one 32-bit word at a time through ``TBL_ADDR`` and ``TBL_DATA``. Every lane receives every word.

.. list-table::
   :header-rows: 1

   * - word address
     - contents
   * - ``0x0000`` to ``0x07FF``
     - transitions: word ``8s + w`` holds next states for state s and classes ``4w`` to ``4w+3``, one byte each, class ``4w`` in bits ``[7:0]``
   * - ``0x0800`` to ``0x083F``
     - byte-class map: word ``0x800 + j`` holds the classes of bytes ``4j`` to ``4j+3``, one byte each, the class in bits ``[4:0]`` of the byte, bits ``[7:5]`` ignored
   * - ``0x0840`` to ``0x0847``
     - accept flags: word ``0x840 + j`` bit i is set when state ``32j + i`` is accepting

Words 0 to 3 of a state fill one row of table macro T0 (classes 0 to 15), and words 4 to 7 one row of T1 (classes 16 to 31). The macro has no write mask, so the lane builds each 128-bit row in a staging register. The four words of a row must be written consecutively and in ascending order, and the fourth stores the row. A transition write whose word is not the first of its row, and that does not directly follow the write of the word before it, returns ``apb_pslverr`` and changes nothing. The class map and the accept flags are written word by word.

A ``TBL_DATA`` write is taken only while ``CTRL.enable`` is 0 and every lane is idle. At any other time it returns ``apb_pslverr`` and writes nothing. ``TBL_ADDR`` advances only on a write that is taken. A write while ``TBL_ADDR`` is ``0x848`` or above is refused the same way.

For the row rule, a write follows the word before when the last ``TBL_DATA`` write that was taken went to that word. ``TBL_ADDR`` writes and reads in between do not break a row, and refused writes do not count. A main reset clears this tracking.

A main reset leaves the tables as they were, except an open transition row and a word whose ``TBL_DATA`` write was not yet answered, which are undefined. A write to a read-only register is ignored and answered without an error.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a table write against a running search
     - refused with ``apb_pslverr``; no table changes
   * - ``CTRL.enable`` cleared while lane k has a started page
     - the page completes; lane k takes no new descriptor
   * - an APB access while the main reset is asserted
     - answered with ``apb_pslverr``; no register changes
   * - an APB access while the APB reset is asserted
     - not taken; ``apb_pready`` stays low
   * - the main reset asserted during an APB access
     - the access is decided in the ``clk`` domain once; if the reset came first it returns ``apb_pslverr`` and does nothing, otherwise it completes normally
   * - the main reset released during an APB access
     - decided once: with ``apb_pslverr`` and no change while the engine is still in reset, otherwise normally
   * - the APB reset asserted during an access
     - the access may already have been decided in the ``clk`` domain and applied, and it is not answered; after an ``ERR_LANES`` clear, software reads the register before clearing again
   * - the main reset asserted during a table load
     - the tables are as they were, except an open transition row and a word whose ``TBL_DATA`` write was not yet answered, which are undefined
   * - a lane's error and an ``ERR_LANES`` write that clears its bit, in one cycle
     - the bit stays set
   * - two lanes' records at the merger
     - round-robin over the lanes; order between lanes is free
   * - a copy reading a position still being written
     - the lane forwards the byte and state; the result is the model's
   * - ``ft_in`` during a reset of either domain
     - ``ft_out`` is ``ft_in`` three cycles later; no beat is dropped

Resets
------

Both resets are asynchronous inputs, synchronised inside the design. Every register that needs a reset has a synchronous one.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 32 ``clk`` cycles (34 at 1 GHz) and 3 ``apb_clk`` cycles
     - dispatcher, drops, relays, merger, table broadcast, registers, every lane
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles and 32 ``clk`` cycles
     - both halves of the APB bridge

A main reset alone leaves the APB bridge running. It answers every request during the reset with an error. An APB reset alone leaves the engine's configuration and any search in progress untouched. The feedthrough stations have no reset. ``ft_out_valid`` is known three ``clk`` cycles after the clock starts.

After the main reset ends, the first page beat may be offered in the next cycle. It is taken once ``page_ready`` rises. The first APB access may start in the next ``apb_clk`` cycle, and it is decided normally. After the APB reset ends, the first access may start in the next ``apb_clk`` cycle. It completes once the bridge has seen the other side idle.

``test_mode`` holds every internal reset inactive.

Feedthrough
-----------

``ft_out_valid`` and ``ft_out_data`` are ``ft_in_valid`` and ``ft_in_data`` delayed by exactly three ``clk`` cycles, in every reset state. The data registers load only when their valid is high, so ``ft_out_data`` holds the last valid beat while ``ft_out_valid`` is low.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - main clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from the top's reset pipeline
   * - ``in_valid``, ``in_data[63:0]``, ``in_last``
     - in
     - page link beat
   * - ``in_ready``
     - out
     - the lane takes the beat in this cycle; registered
   * - ``out_valid``, ``out_data[63:0]``
     - out
     - record; registered
   * - ``out_ready``
     - in
     - the receiver takes the record in this cycle
   * - ``tbl_valid``, ``tbl_addr[12:0]``, ``tbl_data[31:0]``
     - in
     - one table word
   * - ``sts_idle``
     - out
     - no page open and no byte in the pipeline
   * - ``sts_page_done``, ``sts_page_error``
     - out
     - one-cycle pulse when a page-end or error record leaves the lane
   * - ``scan_en``, ``test_mode``
     - in
     - scan shift enable, test mode
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - scan chains

The first link beat of a page is the descriptor, in the same format as at the top in bits ``[63:0]``. Each data beat at the top becomes two link halves of 8 bytes, low half first. The drop derives ``in_last`` from ``page_last`` alone. On the ``page_last`` beat it drops the upper half when the compressed length shows it empty, and it always sends one half with ``in_last``. A descriptor-only page has ``in_last`` on the descriptor.

``out_ready`` drives the lane's output-register load enable directly, because the lane must know in the same cycle whether its record was taken.

The lane takes a ``tbl_`` word in every cycle. In release 4.0, whose lane stores a half row by a read and a write of its one table macro, the fourth words of two rows must reach the lane at least two cycles apart. The register file's row rule puts them four words apart at least (Table memory).

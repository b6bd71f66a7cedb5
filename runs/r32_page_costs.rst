r32: what a page of literals costs the lane
===========================================

This run times the lane's pages of literals, to state in the Specification (Throughput) what a page's start costs. It changes no RTL and no layout: the lane is that of commit 603756a, signed off in run r31. The bench is ``bench-page-start`` of commit 5de3097, run by ``make bench-page-start`` at 850 MHz and at 1 GHz, with the same cycle counts at both.

The bench
---------

One lane, ``out_ready`` high, all-zero tables, under which no byte accepts. Each page ends with one sequence of random literals: its token, the length extension as 255s and a last byte, and the literals. A copy page starts with one literal and a copy of 4 at offset 1, so that its extension comes inside the page. The pages follow one another with no gap, and each group of pages follows a page of 4,096 literals, so that the lane's input is ahead. A page's cost runs from the page-end record before it to its own. Every page of literals alone but the groups' first is held to its literals plus six cycles, and every copy page to the most that a copy page of its group with a last run of 14 literals, which has no extension, costs beyond those 14. The bench prints the cost of the pages timed.

What it gave
------------

.. list-table:: Cost of a page of n literals, in cycles (``make bench-page-start``, seed 1)
   :header-rows: 1

   * - pages timed
     - before them
     - cost
   * - 1,545 (extension 255 six times, then 0) and 1,799 (255 six times, then 254), three of each
     - a page of 4,096
     - n for the first, n + 1 for the next two
   * - 3,584 and 3,839 (extensions of 14 and 15 bytes that end inside a half), three of each
     - a page of 4,096
     - n for the first, n + 1 for the next two
   * - 3, 15, 270, 1,600, 1,700, 1,800, 3,840 and 4,096, three of each
     - a page of 4,096
     - n, but the first 1,600 after the 270s: n + 1
   * - 1,545, 1,600, 1,700, 1,799, 3,584, 3,839
     - a page of 2
     - n + 2
   * - 1,800
     - a page of 2
     - n
   * - 1,545, 1,799, 3,584, 3,839
     - eight pages of 1
     - n + 6
   * - 1,800 and 16; 4,096
     - eight pages of 1
     - n + 3; n + 4
   * - the eight pages of 1
     - a page of 4,096
     - 1 for the first six, 2 for the last two
   * - one literal, a copy of 4 and n = 14, 1,545, 1,799, 1,800 or 3,584 literals
     - a page of 4,096 or such a page
     - n + 6
   * - the same pages
     - eight pages of 1
     - n + 8

The parser spends a cycle on a page's descriptor and one on its token, and reads a length extension that is not a whole half of 255s in pairs. Where the rest of the token's half is 255 six times and a last byte, the extension takes four cycles, so the parser emits the page's first literal in the seventh cycle from the descriptor's. Eight pages of one literal leave the queue empty, and then the page costs six cycles more than its literals. After a page of 4,096 literals the queue holds 4 literals and the page costs one more; after a page of two it holds fewer and the page costs two more. An extension that starts the token's half with seven 255s is taken with the token, and the next whole half of 255s in one cycle, so 1,800 and 4,096 literals cost three and four more on an empty queue. An extension after a copy inside the page costs nothing: the copy pages cost the same beyond their last run with an extension as with none.

The broken copy, whose parser reads every byte of such an extension alone (``bench-page-start-bad``), fails as it should at both periods, on eight pages: 1,545 literals cost 1,554 cycles after eight pages of one, and 3,839 cost 3,849; after a copy and eight pages of one, 1,545 literals cost 1,554 against 1,553.

Not run here: extensions inside a page after a copy of more than 4 bytes, after other literal runs than one literal, or after several copies; and pages of more than one sequence after a page of 2.

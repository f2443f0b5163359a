.. ----------------------------------------------------------------
.. interface.rst
.. Ports, messages and registers of umtata_rpi
.. ----------------------------------------------------------------

==================================
Umtata-RPI Interface Specification
==================================

1. Overview
===========

``umtata_rpi`` keeps the hidden price-improvement book of 128 symbols, both
sides, and matches retail orders against it. Messages arrive on the gateway
link (``gw_``), fills and acknowledgments leave on the trade-reporting link
(``tr_``), liquidity indicators leave on the market-data link (``md_``), and an
AXI4-Lite slave (``axi_``) carries enables, halts and counters.

The sweep depth ``D`` is the RTL parameter ``SWEEP_DEPTH`` of the top level.
Its value is 8. Every figure below that depends on it is written in terms of
``D``.

A symbol-side is the pair (symbol, side). Side 0 is buy and side 1 is sell.
A resting order rests on the side of its own add. A retail order on side ``s``
sweeps the opposite side ``1 - s`` of its symbol.

Improvement level ``L`` (0 to 7) stands for an improvement of
$0.001 x (L + 1) inside the protected quote. Level 7 is the best price for the
retail order.

2. Ports
========

All ports are listed in the table below. Widths are in bits. Every input is
sampled, and every output launched, on the rising edge of its clock.

=============== ===== ====== ========== ==========================================
Port            Width Dir    Clock      Function
=============== ===== ====== ========== ==========================================
clk_core        1     in     --         core clock, 900 MHz
clk_axi         1     in     --         AXI4-Lite clock, core clock divided by two
rst_core_n      1     in     async      core reset, active low
rst_axi_n       1     in     async      AXI4-Lite reset, active low
gw_valid        1     in     clk_core   gateway word valid
gw_ready        1     out    clk_core   block takes the gateway word
gw_data         96    in     clk_core   gateway word (section 3)
tr_valid        1     out    clk_core   trade-reporting word valid
tr_ready        1     in     clk_core   trade reporting takes the word
tr_data         128   out    clk_core   fill or acknowledgment word (section 4)
md_valid        1     out    clk_core   indicator word valid
md_ready        1     in     clk_core   market data takes the word
md_data         16    out    clk_core   indicator word (section 5)
axi_awvalid     1     in     clk_axi    write address valid
axi_awready     1     out    clk_axi    write address ready
axi_awaddr      12    in     clk_axi    write byte address
axi_wvalid      1     in     clk_axi    write data valid
axi_wready      1     out    clk_axi    write data ready
axi_wdata       32    in     clk_axi    write data
axi_wstrb       4     in     clk_axi    write byte strobes
axi_bvalid      1     out    clk_axi    write response valid
axi_bready      1     in     clk_axi    write response ready
axi_bresp       2     out    clk_axi    write response
axi_arvalid     1     in     clk_axi    read address valid
axi_arready     1     out    clk_axi    read address ready
axi_araddr      12    in     clk_axi    read byte address
axi_rvalid      1     out    clk_axi    read data valid
axi_rready      1     in     clk_axi    read data ready
axi_rdata       32    out    clk_axi    read data
axi_rresp       2     out    clk_axi    read response
scan_en         1     in     --         scan shift enable, 0 in functional mode
scan_in         8     in     clk_scan   scan chain inputs
scan_out        8     out    clk_scan   scan chain outputs
=============== ===== ====== ========== ==========================================

The three streaming links use the usual valid/ready handshake. A word passes
on a rising edge of ``clk_core`` at which valid and ready are both high. A
sender holds its word and its valid until the word passes. The block may raise
or lower ``gw_ready`` in any cycle, whether or not ``gw_valid`` is high, and
``gw_ready`` comes straight from a register.

``scan_en``, ``scan_in`` and ``scan_out`` serve the scan test only. In
functional mode ``scan_en`` is 0 and ``scan_in`` is ignored.

3. Gateway Word
===============

One gateway word carries one message. The opcode selects the message kind.

================ ======== ============================ ===========================
Bits             Field    Retail order (opcode 1)      Add (2) and cancel (3)
================ ======== ============================ ===========================
[95:92]          opcode   1                            2 or 3
[91:84]          provider retail member                liquidity provider
[83:77]          symbol   symbol 0 to 127              symbol 0 to 127
[76]             side     side of the retail order     side of the resting order
[75:73]          level    least level accepted         add: level; cancel: 0
[72:57]          quantity quantity, 1 to 65,535        add: quantity; cancel: 0
[56:41]          minimum  0                            add: minimum size;
                                                       cancel: see below
[40:9]           ref      client reference             client reference
[8:0]            --       0                            0
================ ======== ============================ ===========================

In a cancel, bits [56:48] carry the slot, bits [47:44] the check tag, and bits
[43:41] are 0. The slot and tag are the ones that the add's acknowledgment
returned.

A message is checked in the order below, and the first failing check gives the
status of its acknowledgment. A message that fails a check changes no book
state.

==== ================ ===========================================================
Code Status           Condition
==== ================ ===========================================================
0    OK               all checks pass
1    BAD_OPCODE       opcode is not 1, 2 or 3
2    BAD_FIELD        a bit shown as 0 above is 1; quantity is 0 in a retail
                      order or add; for an add, minimum size is 0 or greater
                      than quantity
3    HALTED           retail order with CTRL.RETAIL_HALT set, add with
                      CTRL.ADD_HALT set, retail order or add on a symbol whose
                      HALT bit is set, or add of the suspended provider
                      (section 6.9)
4    POOL_FULL        add while all 512 slots hold resting orders
5    NOT_FOUND        cancel whose slot holds no resting order, or whose tag,
                      provider, symbol or side differs from the resting order's
==== ================ ===========================================================

Cancels are never halted, so a provider can always withdraw an order.

4. Trade-Reporting Word
=======================

Each word on ``tr_`` is one fill or one acknowledgment. Its fields are given in
the first table and their meaning for each word type in the second.

=========== ========= =================================================
Bits        Field     Meaning
=========== ========= =================================================
[127:125]   type      1 FILL, 2 RETAIL_DONE, 3 ADD_ACK, 4 CANCEL_ACK,
                      5 BAD_MESSAGE
[124:122]   status    status code of section 3
[121:114]   provider  see below
[113:107]   symbol    symbol of the message
[106]       side      see below
[105:103]   level     see below
[102:94]    slot      see below
[93:90]     tag       see below
[89:74]     qty_a     see below
[73:58]     qty_b     see below
[57:26]     ref       client reference of the message
[25:22]     index     see below
[21:0]      seq       sequence number of the message (section 6.4)
=========== ========= =================================================

The fields of each word type are set as below. A field marked 0 is zero in
that word type.

============ =================== ============================== ============================ ====================== =====================
Field        FILL                RETAIL_DONE                    ADD_ACK                      CANCEL_ACK             BAD_MESSAGE
============ =================== ============================== ============================ ====================== =====================
status       0                   status of the retail order     status of the add            status of the cancel   1
provider     resting provider    retail member                  provider                     provider               provider bits
side         resting side        retail side                    side                         side                   side bit
level        resting level       least level accepted           level                        resting level if OK,   0
                                                                                             else 0
slot         resting slot        0                              slot given if OK, else 0     slot of the message    0
tag          resting tag         0                              tag given if OK, else 0      tag of the message     0
qty_a        quantity filled     total quantity filled          quantity                     quantity cancelled if  0
                                                                                             OK, else 0
qty_b        resting quantity    quantity cancelled (order      level size after the add     level size after the   0
             left after the fill quantity less total filled)    if OK, else 0                cancel if OK, else 0
index        fill number, 0 to   number of fills                0                            0                      0
             D - 1
============ =================== ============================== ============================ ====================== =====================

The level size is the aggregate quantity resting on the list of the order's
symbol, side and level once the message has acted, capped at 65,535. A cancel
that empties its list gives 0.

A RETAIL_DONE word with a nonzero status has qty_a 0, qty_b equal to the order
quantity and index 0, and no FILL word goes before it. A BAD_MESSAGE word
copies provider, symbol, side and ref from the gateway word, whatever the
opcode.

5. Indicator Word
=================

An indicator word gives the liquidity of one symbol-side.

========= ====== ===========================================================
Bits      Field  Meaning
========= ====== ===========================================================
[15:9]    symbol symbol
[8]       side   side of the resting orders
[7:0]     mask   bit L is 1 when level L of this symbol-side holds an order
========= ====== ===========================================================

An indicator word is queued at the end of each message that changes the mask
of a symbol-side. A message changes at most one mask, so it queues at most one
word. A message that leaves the mask as it was queues none.

6. Operation
============

6.1 Message order
-----------------

The engine takes messages one at a time in gateway order. Each message sees
every book change of the messages before it and none of those after it. Words
on ``tr_`` leave in message order. Within a retail order the FILL words leave
in the order of the sweep and the RETAIL_DONE word follows them. Words on
``md_`` leave in message order. The two output links are not ordered against
each other.

6.2 Add
-------

An add that passes its checks takes a free slot, writes its order there, and
appends it to the tail of the list of its symbol, side and level. It is
acknowledged with an ADD_ACK word that gives the slot and check tag.

The slot is the first free slot after the last slot given, in circular order,
so slot 0 follows slot 511. After a core reset the last slot given counts as
511, and the first add takes slot 0. A slot freed by any earlier message can be
given, including one freed by the message just before.

The tag is the previous tag of the slot plus one, modulo 16. The pool keeps its
contents through a core reset, so tags go on counting. After power-up the first
tag of each slot is undefined.

6.3 Cancel
----------

A cancel that passes its checks removes its order from its list at once, frees
its slot, and is acknowledged with a CANCEL_ACK word that gives the quantity
that was still resting. An order that has been partly filled can be
cancelled, and qty_a is then its remaining quantity. A cancel that follows the
retail order that filled its order completely finds the slot free, or reused
by another add, and is rejected with NOT_FOUND. A stale cancel names a reused
slot with the wrong tag, so it removes nothing, unless the slot has since been
given a multiple of 16 times, by any provider, and now holds an order of the
cancel's provider on its symbol-side.

6.4 Sequence number
-------------------

Every gateway word that the block takes gets the next sequence number, and all
words on ``tr_`` that it causes carry it. The first word after a core reset
gets 0. The number wraps at 2^22.

6.5 Retail order
----------------

A retail order with status OK visits the levels of the opposite side from
level 7 down to its least level accepted. At each level it visits the resting
orders in time priority, from head to tail. It examines at most ``D`` resting
orders in all. For each one, in turn:

- If the remaining quantity of the retail order is at least the minimum size of
  the resting order, the resting order is filled with the lesser of the two
  quantities. A FILL word is sent, and both quantities drop by the fill.
- Otherwise the resting order is skipped and keeps its place. An order of the
  suspended provider (section 6.9) is skipped in the same way, whatever its
  minimum size.

A resting order whose quantity reaches 0 leaves its list and frees its slot. A
partly filled one keeps its place with its remaining quantity and minimum
size. Once the remaining quantity is 0, no further order is filled.

After ``D`` resting orders have been examined, or when no order is left at the
levels accepted, the rest of the retail order is cancelled. The RETAIL_DONE
word gives the total filled and the quantity cancelled. A retail order
rejected by its checks changes nothing and gets a RETAIL_DONE word with its
status.

6.6 Timing
----------

Cycles are counted in ``clk_core`` from the edge on which the gateway word
passes (cycle 0). An output word at cycle n passes on the n-th ``clk_core``
edge after the one on which the gateway word passes. The figures hold with
``tr_ready`` and ``md_ready`` high, and the indicator figure with ``md_ready``
high alone.

================================== =========================================
Event                              Cycle
================================== =========================================
retail order, FILL word j          at most one in each of cycles 6 to D + 5
retail order, RETAIL_DONE word     exactly D + 6, for every retail order
add, cancel, ADD_ACK or CANCEL_ACK at most 8
unknown opcode, BAD_MESSAGE        at most 8
indicator word                     at most 2 x D + 8
next gateway word, after a retail  2 x D + 4 at the earliest
next gateway word, after any other 4 at the earliest
================================== =========================================

A sustained stream of retail orders is thus taken every ``2 x D + 4`` cycles
(20 cycles, 45 million a second) and one of adds or cancels every 4 cycles.
A rejected retail order holds the engine as long as one that passes, so its
RETAIL_DONE word also leaves at cycle ``D + 6``.

6.7 Backpressure
----------------

Each output link has a queue with a credit count. A message is taken on
``gw_`` only when its queues can hold the most that it may emit: ``D + 1``
words on ``tr_`` for a retail order, one for any other message, and one
indicator word, whatever the opcode. ``gw_ready`` stays low until then. It can
rise on the ``clk_core`` edge after the one on which the word that makes the
room passes. Once a message is taken,
no backpressure on ``tr_`` or ``md_`` delays its sweep or changes its result,
only the time when its words leave. No word is lost, repeated or reordered.

The ``tr_`` queue holds 16 words and the ``md_`` queue holds 4.

6.8 Enable
----------

``gw_ready`` stays low while CTRL.ENABLE is 0. A message already taken runs to
its end.

6.9 Provider suspension
-----------------------

Provider suspension was added in release 1.1. While SUSPEND.ENABLE is 1, the
provider named in SUSPEND.PROVIDER is suspended, and its resting orders stay
in the book untouched.

An add of the suspended provider that passes the field checks is rejected
with status HALTED and changes nothing, as the status order of section 3
gives. A retail order is never rejected for its own provider field. A retail order skips each resting order of the suspended provider as
it skips one whose minimum size is not met (section 6.5). The order keeps its
place and quantity, and counts as one of the ``D`` orders examined. A cancel
is never halted, so the suspended provider can still withdraw its orders.
Level masks, level sizes and indicator words count suspended orders like any
other resting order.

Because a skipped order counts as examined, ``D`` orders of the suspended
provider at the head of the best levels take up a whole sweep. For example,
with ``D`` such orders at level 7 of a symbol-side and one order of another
provider at level 6, every retail order against that side ends with qty_a 0
at cycle ``D + 6``, while the indicator still shows levels 7 and 6. Clearing
SUSPEND.ENABLE, or cancelling the suspended provider's orders, ends this.

Each message uses one value of the whole SUSPEND register for its whole run,
which for a retail order includes every order that it examines. Section 8
gives the cycle in which the value is taken. The timing of section 6.6 holds
whatever SUSPEND holds.

7. Registers
============

The AXI4-Lite slave decodes the 12-bit byte address. Every register is 32
bits wide. The register map is given below.

======= =============== ===== ==================================================
Address Name            Type  Content
======= =============== ===== ==================================================
0x000   ID              RO    0x5250_0000 + (D x 256) + 3 (revision 3, added in
                              release 2.2 and kept by release 2.3; releases 1.1
                              to 2.1 give revision 2, release 1.0 revision 1)
0x004   CTRL            RW    [0] ENABLE, [1] RETAIL_HALT, [2] ADD_HALT
0x008   CLEAR           WO    write 1 to bit 0: all counters to 0; reads 0
0x00C   STATUS          RO    [9:0] resting orders, 0 to 512; [16] FULL_SEEN
                              (section 7.2; added in release 2.2)
0x010   HALT0           RW    bit i halts symbol i
0x014   HALT1           RW    bit i halts symbol 32 + i
0x018   HALT2           RW    bit i halts symbol 64 + i
0x01C   HALT3           RW    bit i halts symbol 96 + i
0x020   RETAIL_COUNT    RO    retail orders ended (any status)
0x024   ADD_COUNT       RO    adds with status OK
0x028   CANCEL_COUNT    RO    cancels with status OK
0x02C   REJECT_COUNT    RO    messages with a nonzero status, BAD_MESSAGE too
0x030   FILL_COUNT      RO    FILL words
0x034   FILL_QUANTITY   RO    sum of the quantities of FILL words
0x038   INDICATOR_COUNT RO    indicator words queued
0x03C   STALL_COUNT     RO    ``clk_core`` cycles with gw_valid high and gw_ready
                              low while CTRL.ENABLE is 1 (section 7.3; the gating
                              by ENABLE was added in release 2.2)
0x040   SUSPEND         RW    [7:0] PROVIDER, [8] ENABLE (section 6.9; added in
                              release 1.1)
======= =============== ===== ==================================================

The writable registers, CTRL, HALT0 to HALT3 and SUSPEND, reset to 0. Unused
bits read 0 and ignore writes. A write honours ``axi_wstrb``, so a byte whose
strobe is 0 keeps its value. The counters are 32 bits and wrap.

The responses are below.

========================================== ============================
Access                                     Response
========================================== ============================
read or write of a listed register         OKAY (0b00), but see below
write to an RO register                    SLVERR (0b10), no effect
read of CLEAR                              OKAY, data 0
address not listed, or not a multiple of 4 DECERR (0b11), read data 0
========================================== ============================

The slave holds one write and one read at a time. It takes the write address
and the write data in either order, or together, and answers with one write
response. ``axi_awready`` and ``axi_wready`` stay low from the moment a channel
has been taken until its write response has passed. ``axi_arready`` stays low
from a read address handshake until its read data has passed. Read data comes
at the earliest in the ``clk_axi`` cycle after the read address handshake.

7.1 Event cycles
----------------

Each counted event belongs to one ``clk_core`` cycle, and the counter takes it
on the edge that ends the next cycle. An ADD_ACK, CANCEL_ACK or BAD_MESSAGE
word is pushed into the ``tr_`` queue in cycle 3 of its message (section 6.6),
so ADD_COUNT, CANCEL_COUNT and REJECT_COUNT count the message on the edge that
ends its cycle 4. A counter clear acts on one edge, and the counter then holds
exactly the events that it takes on that edge (section 8).

7.2 FULL_SEEN
-------------

FULL_SEEN was added in release 2.2. It is set by every add that is answered
with status POOL_FULL, on the edge on which REJECT_COUNT counts that add (the
edge that ends cycle 4 of the add), and it stays set until a write of 1 to
CLEAR bit 0 clears it together with the counters. A clear that keeps the add
in REJECT_COUNT also leaves FULL_SEEN set, and a clear that drops the add from
REJECT_COUNT also clears FULL_SEEN. Other rejected messages do not set it. It
is 0 after a core reset, and an AXI4-Lite reset changes it only through a
CLEAR write that meets the fall of ``rst_axi_n`` (section 9).

7.3 STALL_COUNT and ENABLE
--------------------------

STALL_COUNT counts a ``clk_core`` cycle in which ``gw_valid`` is high and
``gw_ready`` is low only if CTRL.ENABLE was 1 for that cycle. The value that
counts is the one that ``gw_ready`` of the same cycle follows. A write of
CTRL.ENABLE reaches ``gw_ready`` in the ``clk_core`` cycle that begins one
``clk_core`` edge after the edge on which ``axi_bvalid`` of that write rises.
Cycles from then on are judged with the new value, and earlier cycles with the
old one. A cycle in which ``gw_ready`` is low for any other reason (the engine
is busy or an output queue lacks room) while ENABLE is 1 is still
counted, as in earlier releases. In releases 1.0 to 2.1, STALL_COUNT also counts
the cycles with ENABLE at 0.

Cycles that end on or before the fourth ``clk_core`` edge after ``rst_core_n``
rises are not counted (the second in releases 1.0 to 2.2). The next cycle, in
which ``gw_ready`` is still low, counts as a stall when ``gw_valid`` and ENABLE
are 1.

8. Meeting Requests
===================

Where two requests can meet on one address or resource, the outcome is set by
the table below.

=============================================== ====================================================
Meeting                                         Outcome
=============================================== ====================================================
two gateway messages on one symbol-side or slot gateway order (section 6.1)
cancel and retail order on one resting order    gateway order: the first one wins (section 6.3)
read and write of one register in one cycle     the read returns the value before the write
read of a register between the write data       either value
handshake and the write response handshake
counter clear and a read                        the counters are 0 by the edge on which the write
                                                response can first pass, so a read whose address
                                                handshake follows the response sees the clear
counter clear and a counted event in one        the counter holds the events of that cycle,
``clk_core`` cycle                              counted after the clear
counter read while events are counted           the value lies between the counts before and after
                                                the read address handshake, and is exact while
                                                the block is idle
write of CTRL, HALTn or SUSPEND and a           a message uses the register values of its cycle 0,
gateway message                                 the ``clk_core`` cycle that begins on the edge on
                                                which it is taken (section 6.6); a message taken
                                                before the later of the write address and write
                                                data handshakes sees the old value, and one taken
                                                more than 6 ``clk_core`` cycles after the write
                                                response handshake the new one; in between a
                                                message sees the old or the new value of the whole
                                                register, and once one message has seen the new
                                                value every later one does
writes of two of CTRL, HALTn and SUSPEND and a  messages see the writes in the order of their write
gateway message                                 handshakes, so a message that sees the later write
                                                also sees the earlier one
AXI4-Lite reset and a gateway message           a message taken before ``rst_axi_n`` rises sees
                                                each of CTRL, HALTn and SUSPEND whole, at its old
                                                value, at the value of a write that meets the fall
                                                (section 9) or at 0, and runs to its end with the
                                                values that it saw; the three clear on one
                                                ``clk_axi`` edge; one taken after the rise sees 0
                                                in each until it is written (releases 1.0 to 2.2:
                                                old value or 0 bit by bit)
CTRL.ENABLE cleared while a message waits       ``gw_ready`` is low from 6 ``clk_core`` cycles after
                                                the write response handshake; a message taken
                                                before then runs to its end
add with the pool full and a cancel before it   the add takes the slot that the cancel freed
POOL_FULL add and a counter clear               FULL_SEEN and REJECT_COUNT take the add on the same
                                                edge, so after the clear FULL_SEEN is 1 exactly when
                                                REJECT_COUNT still holds the add (section 7.2;
                                                added in release 2.2)
CTRL.ENABLE write and a stalled gateway word    each stalled cycle counts in STALL_COUNT with the
                                                ENABLE value of that cycle (section 7.3; added in
                                                release 2.2)
=============================================== ====================================================

9. Resets
=========

Each reset is asserted asynchronously at its port. In its domain it masks the
port handshakes at once, through a two-stage synchronizer that clears without
a clock and is released on the second edge after the port rises. The
synchronous clear of every register takes the output of that synchronizer
through a second two-stage synchronizer, which changes only on a clock edge, so
every register of the domain clears on one edge and is released on one edge.
The table gives each reset's minimum length, which covers both synchronizers,
the latch cycle of every clock gate and the synchronous clear of every register
behind it.

=========== ================================= =======================================
Reset       Minimum low time                  Domain
=========== ================================= =======================================
rst_core_n  4 ``clk_core`` cycles             book, engine, queues, counters, links
rst_axi_n   4 ``clk_axi`` cycles              AXI4-Lite channels and register file
=========== ================================= =======================================

Edges are counted from the change at the port, the first edge after it being
the first. Each count below can be one more where the port changes within a
synchronizer's setup and hold window.

A core reset alone empties the book (every slot free, every list empty, last
slot given 511), drops every queued output word, clears the counters and the
sequence number, and keeps the pool SRAM contents (and so the tags). The
AXI4-Lite registers keep their values. The table below gives the edges of a
core reset.

========================================== =======================================
Event                                      ``clk_core`` edge
========================================== =======================================
``gw_ready``, ``tr_valid``, ``md_valid``   0 from the fall of ``rst_core_n``
go to 0
every core register clears                 third after the fall
every core register is released            fifth after the rise
``gw_ready`` can first rise                fifth after the rise; a waiting word
                                           passes on the sixth
========================================== =======================================

Up to the clear the core runs on. A message in flight continues and its output
words are dropped, since the valids are masked. A word on ``gw_`` as
``rst_core_n`` falls, which the gateway sees as not taken, may also start and
is then dropped. A core reset may leave the tags of up to two slots advanced,
that of an add in flight and, where the clear comes on the fourth edge, that
of an add on ``gw_`` as the reset falls.

A counter read whose address handshake is on the second ``clk_core`` edge after
``rst_core_n`` falls or earlier returns the count at that handshake, and one on
the third edge returns that count or 0. One whose address handshake is on the
fourth edge after the fall or later, up to the fourth ``clk_core`` edge after
``rst_core_n`` rises, returns 0. A STATUS read returns RESTING and FULL_SEEN
whole, as they were before the clear or after it.

An AXI4-Lite reset alone ends any transfer in flight without a response,
returns CTRL, HALT0 to HALT3 and SUSPEND to 0, and does not clear the counters.
The book and its messages in flight are not touched, but with CTRL.ENABLE at 0
the gateway takes no new message from the ninth ``clk_core`` edge after
``rst_axi_n`` falls. The table below gives the edges of an AXI4-Lite reset.

========================================== =======================================
Event                                      ``clk_axi`` edge
========================================== =======================================
``axi_awready``, ``axi_wready``,           0 from the fall of ``rst_axi_n``
``axi_arready``, ``axi_bvalid``,
``axi_rvalid`` go to 0
CTRL, HALT0 to HALT3, SUSPEND and the      third after the fall
channels clear
the register file is released              fifth after the rise
``axi_awready``, ``axi_wready``,           fifth after the rise
``axi_arready`` can first rise
========================================== =======================================

A write whose last handshake comes on the first ``clk_axi`` edge after the
fall, which the mask hides from the master, can still commit on the second
edge, and one whose handshakes passed before the fall commits on the first. A
register can then hold that write's value until the clear, and is seen whole,
at its old value, at that value or at 0. A CLEAR write that commits in the
same way clears the counters and FULL_SEEN, which the reset does not restore.
Where the clear comes on the fourth edge, each of these edges is one later.

Both resets may be asserted together in any order.

In releases 1.0 to 2.2 the registers of a domain clear from the first edge
after the fall, bit by bit as the reset reaches them, and are released on the
third edge after the rise. ``gw_ready`` and the AXI4-Lite readies can then
first rise on the third edge after the rise. A counter read whose address
handshake comes after the fall, up to the second ``clk_core`` edge after the
rise, returns 0, and one whose address handshake came before the fall returns
the count at that handshake, bit by bit where the fall meets that edge. With
CTRL.ENABLE at 0 the gateway takes no new message from 16 ``clk_core`` cycles
after ``rst_axi_n`` falls.

Eranthis-KVC interface
======================

Eranthis-KVC takes a stream of token-heads and configuration beats on its west edge and writes compressed token-heads, page-table updates and notifications as 256-bit beats on its east edge. This page gives everything that can be seen at the ports, so that a testbench and a reference model can be written from it alone. The pipeline and floorplan are in the plan (doc/plan.rst).

All ports are synchronous to the rising edge of ``clk``. A transfer on a valid/ready pair happens at a rising edge where both were high in the cycle before it. Cycle numbers below count those edges.

Ports
-----

======================  ====  =====  ====  ==========================================================
port                    dir   width  edge  description
======================  ====  =====  ====  ==========================================================
clk                     in    1      S     clock, 941 ps in ``func``, 10 ns in ``shift``
rst_n                   in    1      S     reset, active low, synchronized inside the block
in_valid                in    1      W     input beat is valid
in_ready                out   1      W     block accepts the beat, driven from a register
in_data                 in    256    W     input beat
in_tag                  in    16     W     beat kind, see below
out_valid               out   1      E     output beat is valid, driven from a register
out_ready               in    1      E     the network accepts the beat
out_data                out   256    E     output beat
out_addr                out   40     E     byte address of the output beat
irq_ring_low            out   1      E     level, high while the free ring is low on pages, see Pages and the free ring
scan_en                 in    1      S     scan shift enable, 0 in functional operation
scan_in                 in    16     S     scan chain inputs
scan_out                out   16     S     scan chain outputs
======================  ====  =====  ====  ==========================================================

The source must hold ``in_data`` and ``in_tag`` stable while ``in_valid`` is high and ``in_ready`` is low, and must not drop ``in_valid`` before the transfer. The block does the same on the east side with ``out_valid``, ``out_data`` and ``out_addr``. ``out_valid`` never depends on ``out_ready`` in the same cycle.

Tag
---

``in_tag[15]`` separates token-head beats from configuration beats.

=========  ===============  ===============================================================
bits       token-head beat  configuration beat
=========  ===============  ===============================================================
15         0                1
14:12      ignored          command (see below)
11         ignored          ignored
10:9       beat number      ignored
8          beat number      pair of a codebook beat, else ignored
7:0        layer-head       command argument
=========  ===============  ===============================================================

A token-head is eight beats of one layer-head, beat numbers 0 to 7 in order. Beats 0 to 3 carry the key and beats 4 to 7 the value. Each beat carries 32 INT8 elements, element ``32k + i`` of beat ``k`` (``4 + k`` for the value) in ``in_data[8i+7:8i]``, two's complement.

======  ==========  =========================  ============================================
code    command     argument (in_tag)          in_data
======  ==========  =========================  ============================================
0       codebook    [7:0] address, [8] pair    eight centroids of 32 bits
1       refill      [3:0] page count n         n page numbers of 32 bits, word 0 first
2       register    [1:0] register number      [39:0] value
3       clear       none                       ignored
4       status      [0] clear the counters     ignored
5 to 7  reserved    none                       ignored; the beat is consumed with no effect
======  ==========  =========================  ============================================

A refill count of 0 pushes nothing, and a count above 8 pushes eight pages. Argument bits of ``in_tag[7:0]`` and bits of ``in_data`` that the table does not name are ignored, as are the words of a refill beyond its count.

Compression
-----------

The key is cut into 32 subvectors of four elements, subvector ``s`` holding elements ``4s`` to ``4s + 3``. Each subvector is replaced by the 7-bit index of the nearest of the 128 centroids of its codebook, by exact squared Euclidean distance over the four elements. When several centroids are equally near, the lowest index wins.

The value is cut into eight groups of 16 elements, group ``j`` holding elements ``16j`` to ``16j + 15``. For a shift ``k``, the code of element ``v`` is ``v / 2^k`` rounded to the nearest integer, with halves rounded to the even integer. The group's shift is the smallest ``k`` from 0 to 5 for which every code of the group lies in -8 to 7, and its codes are those at that shift. A shift of 5 always fits, because ``-128 / 32 = -4`` and ``127 / 32`` rounds to 4.

Examples at shift 1: 5 gives 2, 7 gives 4, -5 gives -2 and -7 gives -4. A group whose largest magnitudes are 14 and -17 has shift 1 (7 and -8.5, which rounds to -8). A group holding 15 has shift 2, because 7.5 rounds to 8 at shift 1, and a group holding -18 has shift 2 as well (-9 at shift 1, -4.5 rounding to -4 at shift 2). A group whose elements all lie in -8 to 7 has shift 0.

Codebook
--------

Each of the 32 subvectors has its own codebook of 128 centroids, and the whole codebook is 16 KiB. Centroid ``c`` of subvector ``s`` lies at codebook address ``8s + g`` with ``g = c / 16``. A codebook beat writes eight centroids, ``16g + 8p + i`` for ``i`` from 0 to 7, where ``p`` is ``in_tag[8]`` and the address is ``in_tag[7:0]``. Centroid ``i`` of the beat is in ``in_data[32i+31:32i]``, element 0 in the low byte, each element INT8 in two's complement as in the key. A whole codebook therefore takes 512 beats, two for each address.

The codebook's memories differ by design, and the ports do not show which a design has. kvc, kvc_eco, kvc_fast, kvc_compact and kvc_compact_a1 hold it in four memories of 256 words by 128 bits, in which a beat of pair ``p`` writes half a word in each of two. kvc_wide holds it in two memories of 256 words by 256 bits, in which a beat of pair ``p`` writes one whole word of memory ``p``. A beat, its wait and its effect on later token-heads are the same in every design.

A codebook beat waits until every token-head admitted before it has issued its last codebook read, and then writes in one cycle. Token-heads admitted after it see the new centroids. The codebook is not cleared by a reset. A codebook beat is written if it transferred at least two edges before the edge at which the block enters reset (three if it ended a token-head as malformed), and if any pass that it waited for issued its last codebook read at least two edges before that edge. One that transferred at that edge, or was still waiting at it, keeps the old centroids. One in between may or may not be written, so the host loads it again. After power-up the host must load a whole codebook before the first token-head, since the memories start undefined.

Registers
---------

======  =============  =====  ======  ======================================================================================================
number  name           bits   reset   use
======  =============  =====  ======  ======================================================================================================
0       PAGE_BASE      40     0       base byte address of the page region; bits 4:0 read as 0
1       NOTIFY_ADDR    40     0       byte address of every notification beat; bits 4:0 read as 0
2       RING_LOW       9      16      irq_ring_low is high while the ring holds fewer pages, in revision A1 and kvc_wide at most this many
3       none                          writes are ignored
======  =============  =====  ======  ======================================================================================================

A write to RING_LOW takes bits 8:0 of the value and ignores the rest.

Register writes, page-table clears and status requests wait until every earlier token-head has sent its last beat and the page manager has finished all earlier requests. They then take effect in one cycle (register, status) or in one walk (clear).

Pages and the free ring
-----------------------

A page holds 16 token-heads of one layer-head, 96 bytes each (1,536 bytes). Page numbers are 24 bits, taken from bits 23:0 of each 32-bit word. The block keeps one open page for each of the 256 layer-heads, with its fill count, and a free ring of up to 256 page numbers that the host refills.

When the eighth beat of a token-head is accepted, its page is decided in stream order with every other request to the page manager:

1. If its layer-head has an open page with fill count ``f``, the token-head takes slot ``f``, and the count becomes ``f + 1``.
2. If it has none, a page is popped from the ring and opened with the token-head in slot 0. The ring is a FIFO: pages leave in the order in which refills pushed them.
3. If it has none and the ring is empty, the token-head is dropped. The drop counter counts it, a DROP notification takes the place of its beats, and the layer-head stays without a page.

When a token-head takes slot 15, its page is closed after it: the layer-head has no open page, and a PAGE_FULL notification follows the token-head's three beats.

A refill pushes its pages in order, one per cycle, after every earlier request. A page pushed into a full ring (256 pages) is discarded and counted by the ring overflow counter. The discarded pages are always the last pages of the refill that do not fit, and they stay with the host. Because pushes and pops follow stream order, the host can tell from the stream alone which pages were discarded. A host that never has more than 256 pages in the block, counting every page given in a refill and not yet returned in a PAGE_FULL or PAGE_CLEARED notification, never overflows the ring. Pages in the ring are returned only by a reset.

``irq_ring_low`` is a registered level that compares the ring's count with RING_LOW, and it follows a push, a pop or a RING_LOW write by one cycle. A refill makes its first push at the edge after its transfer and one more at each edge after that, a token-head pops its page at the third edge after its eighth beat, and a RING_LOW write takes effect at the second edge after its transfer. A beat that ends a token-head as malformed acts one edge later, and each also waits for the earlier requests given above. A register write is taken only while the page manager is idle, so it never shares a cycle with a push or a pop. In kvc, kvc_eco, kvc_fast and kvc_compact it is high while the ring holds fewer than RING_LOW pages. In kvc_compact_a1, revision A1 of kvc_compact, and in kvc_wide it is high while the ring holds at most RING_LOW pages (see Inclusive ring-low level below).

A clear walks the layer-heads from 0 to 255. For each one with an open page it sends a PAGE_CLEARED notification with the page and its fill count and closes the page. Pages are never lost by a clear, only by a reset, and a clear leaves the ring as it is.

Inclusive ring-low level (revision A1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block of release 1.6, kvc_compact_a1, is revision A1 of kvc_compact. It is the routed layout of kvc_compact in release 1.5 (revision A0) with spare cells rewired in the metal layers alone. Its one change is the comparison behind ``irq_ring_low``, which now also raises the line while the ring holds exactly RING_LOW pages. The ports, the registers, every beat and the timing of every other output are kvc_compact's.

The host driver treats RING_LOW as the last level at which it must refill. Under the other designs' comparison the line rises only once the ring has fallen one page below that level, and A1 raises it while the ring still holds RING_LOW pages. The change also moves the line at the ends of the register's range:

==============  =============================================  =============================================
RING_LOW        ring counts with the line high, other designs  ring counts with the line high, revision A1
==============  =============================================  =============================================
0               none                                           0
16 (reset)      0 to 15                                        0 to 16
256             0 to 255                                       every count (0 to 256)
257 to 511      every count (0 to 256)                         every count (0 to 256)
==============  =============================================  =============================================

Note that A1 has no setting that keeps the line low, since an empty ring raises it at every RING_LOW. Reset is unchanged. The line is high from the edge at which the block enters reset and stays high after it, because the ring is then empty, which raises the line at RING_LOW's reset value under either rule. The line still follows a push, a pop or a RING_LOW write by one cycle, because only the logic in front of its register has changed.

Output beats
------------

A token-head that takes slot ``f`` of page ``P`` is written as three beats at offsets 0, 32 and 64 from the slot address ``PAGE_BASE + 1536 P + 96 f``, each modulo 2^40:

=========  ==========  =======================================================================
offset     beat        contents
=========  ==========  =======================================================================
0          indices     [223:0] index of subvector ``s`` in [7s+6:7s]; [247:224] shift of group ``j`` in [224+3j+2:224+3j]; [255:248] zero
32         codes 0     code of element ``e`` (0 to 63) in [4e+3:4e], two's complement
64         codes 1     code of element ``e`` (64 to 127) in [4(e-64)+3:4(e-64)]
=========  ==========  =======================================================================

Every other beat is a notification, written to NOTIFY_ADDR. Its fields not listed are zero.

======  ==============  ==================================================================================
kind    name            fields
======  ==============  ==================================================================================
1       PAGE_FULL       [15:8] layer-head, [39:16] page, [44:40] fill count (16)
2       PAGE_CLEARED    [15:8] layer-head, [39:16] page, [44:40] fill count (1 to 15)
3       DROP            [15:8] layer-head
4       MALFORMED       [15:8] layer-head, [44:40] beats received (1 to 7)
5       STATUS          [79:64] drop counter, [95:80] malformed counter, [111:96] ring overflow counter, [120:112] ring count (0 to 256);
                        from release 1.2 also [167:128] PAGE_BASE, [207:168] NOTIFY_ADDR, [216:208] RING_LOW
======  ==============  ==================================================================================

The kind is in [7:0]. The three counters are 16 bits wide and saturate at 65,535. A status request with ``in_tag[0]`` set clears them after the STATUS beat has been built, so that no event is lost between the report and the clear.

Register readback (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block of release 1.2 is the routed block of release 1.1.1 changed by a functional ECO, which adds the three registers to the STATUS beat. The block of release 1.1.1 leaves bits 255:121 of every STATUS beat zero.

=========  ===========  ====================================================
bits       register     contents
=========  ===========  ====================================================
[167:128]  PAGE_BASE    the register's 40 bits; bits 132:128 read as 0
[207:168]  NOTIFY_ADDR  the register's 40 bits; bits 172:168 read as 0
[216:208]  RING_LOW     the register's 9 bits
[255:217]  none         zero
=========  ===========  ====================================================

The fields hold the values in effect for the status request: those of every register write before it in the stream, and of none after it. After reset they read 0, 0 and 16. No other beat changes: the fields of a PAGE_CLEARED notification, and of every other beat, stay as the tables above give them. A driver can read the registers back after a reset or a lost register beat, instead of writing them again blind.

The values need no copy of their own. A register write after a status request waits until the STATUS beat has left the block (see Order), so the registers hold the request's values for as long as the beat is inside.

Order
-----

Output beats leave in the order of the input events that caused them. A token-head's beats come in the order of its admission, which is the transfer of its beat 0. Its three beats are followed directly by its PAGE_FULL notification, if any. A DROP or MALFORMED notification takes the place of the three beats. Clears and status requests send their beats after every earlier token-head's beats, and later beats of every kind wait at the input until the last of them has left.

Malformed input
---------------

A beat continues the open token-head if it is a token-head beat of the same layer-head with the next beat number. Any other beat (a configuration beat, a wrong beat number or another layer-head) ends the open token-head as malformed. The token-head's pass stops, it takes no slot, the malformed counter counts it, and a MALFORMED notification takes its place in the output. The beat that ended it is then handled as if no token-head were open.

A token-head beat other than beat 0 while no token-head is open is discarded and counted by the malformed counter, with no notification.

Admission and throughput
------------------------

Beat 0 of a token-head is accepted only when the running pass is about to issue its last codebook read and one of the two result entries is free. Beats 1 to 7 are accepted in consecutive cycles. With ``LANES`` distance lanes, a pass takes ``4096 / LANES`` cycles, so a stream with ``in_valid`` and ``out_ready`` held high transfers one token-head every ``4096 / LANES`` cycles (256 at 16 lanes).

The latency of a token-head is the number of cycles from the transfer of its beat 0 to the transfer of its first output beat. Without back-pressure on the east side it is at most ``4096 / LANES + 14`` cycles (270 at 16 lanes), and the design gives 268 at 16 lanes and 524 at 8. A token-head whose beats arrive with gaps is not written before its last beat has arrived and its page is decided, so a late beat 7 delays its own output and nothing else. The bound also leaves out a token-head whose beat 0 cuts a malformed one: that beat is taken in the next cycle, as any beat after beats 0 to 6 must be, and waits in the input register until the cut pass has stopped and a result entry is free.

Where requests meet
-------------------

===========================================  ====================================================================================
case                                         outcome
===========================================  ====================================================================================
codebook beat while a pass runs              the beat waits for the pass's last read; later token-heads use the new centroids
refill while a token-head's page is decided  stream order: a refill after a token-head's eighth beat cannot serve it
two token-heads of one layer-head in a row   they take consecutive slots in stream order; the second may open a new page
ring empty at a token-head's eighth beat     the token-head is dropped (DROP notification), nothing stalls
refill into a full ring                      the surplus pages are discarded and counted
clear with token-heads in flight             the clear waits until their beats have left; later token-heads wait for the clear
status with token-heads in flight            the same as a clear
register write with token-heads in flight    the same as a clear; token-heads before it use the old value
malformed token-head                         see above; the pass of the next token-head is not disturbed
late beat 7                                  the token-head waits; its output starts when its page is decided
reset in mid-traffic                         see below
===========================================  ====================================================================================

Reset
-----

``rst_n`` is sampled by two flip-flops, so the block enters reset at the second rising edge after ``rst_n`` falls, and leaves it at the second rising edge after ``rst_n`` rises. From the edge at which it enters reset, ``in_ready`` and ``out_valid`` are low and ``irq_ring_low`` is high, so no transfer happens while the logic behind the ports is in reset. At the next edge every valid bit, counter, pointer and register takes its reset value: the free ring is empty, the counters are zero and the registers take the values in the table above.

An input beat that transferred at or before the edge at which the block enters reset is lost, together with whatever it had not yet done, such as a token-head's output beats that had not left or a refill's pages not yet pushed. An output beat that transferred at that edge has left the block. The host takes back every page that it gave in a refill and that did not come back in a PAGE_FULL or PAGE_CLEARED notification transferred at or before that edge. No beat after the reset names such a page.

After reset the page manager clears the 256 open-page entries, one a cycle, without notifications, and ``in_ready`` stays low until it has finished. It goes high at the 257th edge after the edge at which the block leaves reset. Pages that were open or in the ring at the reset are lost to the block, and the host rebuilds its view of the page pool. The first beat offered when ``in_ready`` rises is accepted in that cycle.

Test mode
---------

In ``shift`` the clock runs at 10 ns, ``scan_en`` is high and ``rst_n`` is high. Every flip-flop but the two reset synchronizer stages lies on one of 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, and every clock gate passes the clock. In functional operation ``scan_en`` must be low, and ``scan_out`` carries no meaning.

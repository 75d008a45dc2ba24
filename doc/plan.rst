Eranthis-KVC plan
=================

Eranthis-KVC compresses each token-head of the KV cache and writes it into paged memory. A key of 128 INT8 elements becomes 32 codebook indices of 7 bits, found by exact nearest-centroid search. A value of 128 INT8 elements becomes 128 INT4 codes in eight groups of 16, each group with a shift of 0 to 5. Every token-head is written as three 256-bit beats into the open page of its layer-head, and a page that fills adds one notification beat. The block is one flat ASAP7 macro, ``kvc``, with a single clock ``clk`` of 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

What is seen at the ports is specified in doc/interface.rst. This page covers how the block is built: the pipeline, the units and the signals between them, the memories, clocking, reset and test, and the floorplan.

Pipeline and latency
--------------------

A pass compares the 32 subvectors of one key with their 128 centroids each. With ``LANES`` = 16, one group of 16 centroids is read from the four codebook macros every cycle, so a pass issues 256 reads. With ``LANES`` = 8, each read is used on two cycles, first its lower and then its upper half, and a pass takes 512 cycles.

Counting from the rising edge at which beat 0 of a token-head is loaded into the input register (edge 0), with beats 1 to 7 following at edges 1 to 7:

=======  ===========================================================================
edge     event
=======  ===========================================================================
0        beat 0 in the input register
1        key register holds beat 0; read address register holds group (0, 0)
2        codebook macros latch the address
3        centroid registers in the lanes and the subvector register capture the read
4 to 6   lane stages: difference, square, sum of four
7        distance registers at the tree inputs
8, 9     argmin tree, two levels a stage
10       running minimum, compare and replace in one cycle
265      index of subvector 31 final (its last group was read at edge 256)
266      result entry complete
267      output register holds the first beat
268      first beat transfers
=======  ===========================================================================

Group ``g`` of subvector ``s`` is addressed at edge ``1 + 8s + g`` and reaches the running minimum at edge ``10 + 8s + g``. The latency is 268 cycles against a bound of 270, so two cycles are spare. No stage can be added on this path without recounting. At 8 lanes the same count gives 524 against 526.

Beat 0 of the next token-head is loaded at edge 256 at the earliest, the same edge at which the running pass issues its last read, so its first read follows at edge 257 and the macros read on every cycle. Beats 1 to 3 of the new key overwrite subvectors that the old pass has already read: new beat ``k`` reaches the key register at edge ``258 + k`` at the earliest, and the old pass reads subvector ``8k + 7`` for the last time at edge ``3 + 64k + 63``.

Units
-----

==================  ========================  ================================================================
unit                module                    job
==================  ========================  ================================================================
input parser        kvc_input_parser          input register behind a registered in_ready, beat order, configuration decode, admission
key register        kvc_key_register          1,024-bit key, written a beat at a time, with the selected subvector registered
sequencer           kvc_sequencer             codebook reads and writes, the pass's valid, first, last and half bits, entry numbers
distance lanes      kvc_distance_lane         squared distance of the subvector to one centroid a cycle, 18 bits
argmin tree         kvc_argmin_tree           LANES distances to one (distance, index) pair, lowest index on ties
running minimum     kvc_running_min           best pair over the groups of a subvector, emits the 7-bit index
value quantizer     kvc_value_quantizer       shifts and INT4 codes for the two groups of each value beat
page manager        kvc_page_manager          open-page table, free ring, slot addresses, counters, registers, clear and status walks
output packer       kvc_output_packer         two result entries, beat order, notifications, output register and skid stage
wrappers            kvc_codebook_sram and     the only modules that name kit cells or macros
                    kvc_table_sram,
                    kvc_clock_gate,
                    kvc_reset_sync
==================  ========================  ================================================================

Simulation uses the project's own models of fakeram_256x128 and fakeram7_256x32 (models/), which write the word as given. The kit's models OR new data into the stored word.

Signals between units
---------------------

Every unit is clocked by ``clk`` and cleared by ``reset``, the active-high output of kvc_reset_sync. A signal named "in cycle t" is high between edges t and t + 1, and the receiving register acts at edge t + 1. The 256-bit ``beat_data`` is the parser's input register, shared by every consumer.

Token-heads are held in two result entries, used in turn. The parser gives each admitted token-head the next entry number (``entry``, 1 bit), and every pipeline stage carries that number with its valid bit, so that a token-head that is cut short can be removed from every stage.

=========================  ======  ============  ===============================================================
signal                     width   from          meaning
=========================  ======  ============  ===============================================================
key_write, key_beat        1, 2    parser        beat_data is key beat key_beat of the admitted token-head
pass_start, pass_entry     1, 1    parser        beat 0 of a new token-head is in the input register (with key_write)
entry_layer                8       parser        layer-head of that token-head, with pass_start
pass_abort, abort_entry    1, 1    parser        the token-head in that entry is cut short
abort_beats                3       parser        the number of beats it received (1 to 7)
value_write, value_beat    1, 2    parser        beat_data is value beat 4 + value_beat
value_entry                1       parser        entry of that value beat
codebook_write             1       parser        beat_data is a codebook beat
codebook_address, pair     8, 1    parser        its address and macro pair
page_request_valid         1       parser        a request to the page manager
page_request_kind          3       parser        0 token-head, 1 refill, 2 register, 3 clear, 4 status
page_request_entry, layer  1, 8    parser        for a token-head request
page_request_argument      8       parser        in_tag[7:0] of a configuration beat
malformed_event            1       parser        the malformed counter counts one
pass_ending                1       sequencer     the running pass issues no read after the second next edge (or no pass runs)
codebook_write_ready       1       sequencer     no pass is issuing reads, so a codebook write is done at the next edge
index_valid                1       running min   index_value is the final index of index_subvector
index_entry, subvector     1, 5    running min
index_value                7       running min
values_valid               1       quantizer     codes and shifts of value beat values_beat (groups 2b and 2b + 1)
values_entry, values_beat  1, 2    quantizer
values_shifts              6       quantizer     [2:0] group 2b, [5:3] group 2b + 1
values_codes               128     quantizer     code of element i of the beat in [4i+3:4i]
page_request_ready         1       page manager  this cycle finishes the request (the last push of a refill)
page_idle                  1       page manager  no request is waiting or being served
table_ready                1       page manager  the page table has been cleared after reset
page_result_valid          1       page manager  the page of a token-head is decided
page_result_entry          1       page manager
page_result_drop           1       page manager  no page: the ring was empty
page_result_close          1       page manager  the token-head took slot 15 and closes its page
page_result_address        40      page manager  its slot address
page_result_page           24      page manager  its page number
notify_address             40      page manager  NOTIFY_ADDR
note_valid, note_data      1, 256  page manager  a clear or status notification
note_ready                 1       packer        note_data is taken at the next edge
entry_busy                 2       packer        entry admitted and its last beat not yet sent
packer_idle                1       packer        no entry busy and no beat waiting in the output stage
=========================  ======  ============  ===============================================================

The parser admits beat 0 only when ``pass_ending`` is high, ``entry_busy`` of the next entry is low, ``table_ready`` is high, and no clear or status is still in progress. Register writes, clears and status requests are handed to the page manager only when ``page_idle`` and ``packer_idle`` are high. After a clear or status request the parser takes no further beat until both are high again.

The page manager serves one request at a time, and ``page_request_ready`` is high in the cycle that finishes a request. For a token-head, register write, clear, status request or refill of 0 or 1 pages, that is the request cycle. A longer refill finishes in the cycle of its last push, because it pushes one page a cycle from ``beat_data`` while the parser holds the beat. A token-head's table entry and the ring head are read in its request cycle and captured in the next. In the third cycle the page manager decides, writes the entry back, pops the ring and raises ``page_result_valid``, so the pop and the table write happen at the same edge and a page always has one owner. Token-head requests are at least eight cycles apart, so the eighth beat is always taken at once and no bypass is needed. A clear reads, captures, then writes each open entry invalid while loading its PAGE_CLEARED note, and waits for ``note_ready`` before the next read. The paging protocol was model-checked in this form before the page manager was written (model/README.rst).

``pass_abort`` in cycle t stops the sequencer's reads for that entry and clears the valid bit of every stage that holds it at edge t + 1. The output packer marks the entry complete as malformed at the same edge and ignores index and value writes for an entry that is not collecting. An entry can be taken again only after its notification has left, at least two cycles later, so no write of the cut token-head can reach a new owner.

A result entry is complete when the index of subvector 31, all four value beats and the page result have arrived, or when it was cut short. Entries leave in admission order.

Memories
--------

==================  ================  =====  =============================================================
instance            macro             count  contents
==================  ================  =====  =============================================================
u_codebook[0..3]    fakeram_256x128   4      current codebook, macro m holds the centroids of lanes 4m to 4m + 3
u_page_table        fakeram7_256x32   1      per layer-head: [31] valid, [27:24] fill count, [23:0] page
u_free_ring         fakeram7_256x32   1      free page numbers in [23:0], a FIFO with head, tail and count in flip-flops
==================  ================  =====  =============================================================

The macros are single-ported. Read data is valid for one cycle after a read with ce_in high and unknown after a cycle with ce_in low, so every consumer captures it in the cycle after the read, qualified by a registered valid. Clock-to-output is 218 ps and setup and hold are 50 ps, from a typical-only view, so sign-off derates them by 10% and figures that rest on them are estimates.

Clocks, reset and test
----------------------

There is one clock, ``clk``. In ``shift`` the same port runs at 10 ns with ``scan_en`` high and ``rst_n`` high.

``rst_n`` is sampled by the two flip-flops of kvc_reset_sync, which give ``reset``. Assertion and release are both synchronous, so the control state clears and ``in_ready`` and ``out_valid`` fall on the same clock edge, and no port changes in the middle of a neighbour's cycle. Both ports are gated by ``reset`` after their registers. The two synchronizer flip-flops stay off the scan chains.

Register banks with a load enable (key register beats, result entries, configuration registers, and the lane pipeline while no valid bit is set in the lanes, tree or running minimum) are clocked through kvc_clock_gate, which holds an ICGx1_ASAP7_75t_R. Its test enable is ``scan_en``, so that shift clocks every flip-flop. A gate's enable is its load enable or ``reset``, so the reset reaches every bank that it clears, and valid bits are never behind a gate. Full scan has 16 chains of about equal length, stitched by location after the first global placement.

Wrapper ports
-------------

=================  ===================================================================================
module             ports
=================  ===================================================================================
kvc_codebook_sram  clk, select, write, address[7:0], write_data[127:0], read_data[127:0]
kvc_table_sram     clk, select, write, address[7:0], write_data[31:0], read_data[31:0]
kvc_clock_gate     clk, enable, test_enable, gated_clk
kvc_reset_sync     clk, rst_n, reset
=================  ===================================================================================

Modules that own a gated bank take ``test_enable``, which the top ties to ``scan_en``.

Timing budgets
--------------

Every budget below is at SS (0.63 V, 100 C) for the 941 ps clock, with the 28 ps setup
uncertainty and the 5% late derate on cells and nets that sign-off applies. The macros have a
typical view only, so their clock-to-output (218 ps) and setup and hold (50 ps) are derated by 10%
to 240 ps and 55 ps, and every figure that rests on them is an estimate.

A register-to-register stage has 941 - 28 = 913 ps between the clock edges at its registers. The
flops are LVT DFFHQN cells in synthesis and their SDFH scan twins after the swap. An SDFHx1 takes
about 54 ps from clock to output at a light load and 28 ps of setup, and after the derate a stage
is left with about 790 ps of nominal logic and wire delay. We chose LVT for the flops because an
RVT SDFHx1 takes 115 ps for clock-to-output and setup together (LVT 82 ps), and SLVT flops would
use most of the 35% SLVT allowance on their own, since flops are about 30% of the cells.

Ports
~~~~~

A port budget counts from the mean clock arrival at the registers, so a port register that the
clock tree reaches late or early loses the difference. The pin-to-register budget is the period less
the outside delay and the setup uncertainty. For a west input that gives 941 - 375 - 28 = 538 ps
from the pin to the D pin of its first register (the input buffer, the wire from the west edge and
the flop setup). The input buffer is the kit's delay cell HB4xp67, which gives the input paths their
hold against a minimum delay of zero, and setup repair takes a faster buffer where the path needs it. An east output has 941 - 470 - 28 = 443 ps from the clock at its last register to
the pin, so out_data, out_addr and out_valid leave straight from the output register of the packer,
with only the reset gate on out_valid and the port buffer behind it.

out_ready is the tight one. Its 443 ps from the pin must cover the input buffer, the wire to the
packer and the setup of the clock gates that it enables, and an ICGx1 wants 60 ps of enable setup.
That leaves about 380 ps, which is why out_ready drives only a few gate enables and the handshake
register. A full skid stage would hang about 600 flop loads on it and use most of that.

==================  =========  =============  =======================================================
port                direction  outside (ps)   budget inside the block
==================  =========  =============  =======================================================
in_data, in_tag,    in         375            538 ps from the pin to the input register
in_valid
in_ready            out        375            538 ps from the clock to the pin, through the reset gate
out_data, out_addr  out        470            443 ps from the clock at the output register to the pin
out_valid           out        470            443 ps, through the reset gate
irq_ring_low        out        470            443 ps from its register in the page manager
out_ready           in         470            443 ps to the packer, about 380 ps before the gate setup
rst_n               in         none           470 ps from the pin to the first synchronizer flop
scan_en, scan_in,   in, out    470 (func)     6,972 ps in shift (10,000 - 3,000 - 28), never binding
scan_out                       3,000 (shift)
==================  =========  =============  =======================================================

rst_n is asynchronous and has no budget against the clock. A maximum delay of 470 ps from the pin,
the same share of the period that the other ports leave outside, bounds its wire to the first
synchronizer flop, and it has no hold check. Its input delay of zero only gives the timer a start
for that bound.

Pipeline stages
~~~~~~~~~~~~~~~

The stages follow the edges of the latency table above. Where a macro starts or ends a path, the
derated macro figures replace the flop's.

=======  ===============================================  ============================================
edge     stage                                            budget
=======  ===============================================  ============================================
0        west pin to the input register                   538 ps (port budget)
1        input register to key and read address           790 ps of logic and wire
         registers
2        read address register to the four codebook       913 - 57 - 55 = about 800 ps, mostly the
         macros                                           wire along the macro row
3        codebook read data to the centroid registers     913 - 240 - 28 = 645 ps of wire and buffers
4 to 6   lane stages: difference, square, sum of four     790 ps each
7        lane outputs to the distance registers at the    790 ps, nearly all wire (40.5 um at most)
         tree inputs
8, 9     argmin tree, two levels a stage                  790 ps for two levels, about 395 ps a level
10       running minimum, compare and replace             790 ps
267      output register to the east pins                 443 ps (port budget)
=======  ===============================================  ============================================

The macro read at edge 3 is the stage that the clock tree can hurt most. Its 645 ps assume that the
macro clock pins and the lane registers see the same clock, so any skew between them comes straight
out of it. The macro pins also need 55 ps of hold plus the 8 ps hold uncertainty. Since release
1.1 the clock-tree stage gives each macro a clock buffer of its own, hung higher up its branch so
that the macro is clocked about 30 ps (SS) before the registers' mean arrival, which leaves the
macro inputs their hold with few repair cells and takes the time from the read's setup margin,
which has over 150 ps at SS (runs/hold_recovery.rst).

The argmin tree does two levels of compare and select in one stage. Each level compares 18-bit
distances and carries a 25-bit (distance, lane) pair, which takes about 345 ps with RVT cells
alone. Two such levels with the flop overhead come to about 890 ps of the 941, so each stage of the
tree instead picks the lowest of four candidates at once, with its six comparisons side by side
(16 to 4 at edge 8, 4 to 1 at edge 9), and synthesis takes faster cells where it needs them. In
the first synthesis at 16 lanes both tree stages met the clock with 12 to 15 ps to spare, by ideal
clocks and before any repair.

The difference stage at edge 4 has the widest nets of the lanes, because the subvector register
feeds all 16 lanes. Synthesis leaves their buffer trees to the layout, which met it after placement.

Floorplan
---------

The block is a rectangle whose west and east edges are 1.5 times its north and south edges. The four codebook macros stand in one row against the north edge, the two table macros stand against the south edge near the south-east corner, and the stream enters on the west edge and leaves on the east edge. The floorplan stage derives every size below from the synthesized netlist, so the figures here are those of the netlist at RTL freeze (``LANES`` = 16, 25,410 cells, 7,687 flops).

Outline
~~~~~~~

We size the core for 46% utilization, counting every standard cell after scan insertion and the six macros. The netlist gives 4,088.9 um² of cells. Each of the 7,685 flops that go on the chains grows by 0.073 um² when DFFHQNx1 becomes SDFHx1 (1.35 um wide instead of 1.08 um), which adds 560.2 um². The macros take 4 × 16.72 × 84 + 2 × 8.36 × 42 = 6,320.2 um². So the core needs 10,969.3 / 0.46 = 23,846 um².

The die keeps the 1.5 aspect exactly and has a margin of 2.16 um (eight rows) on every side. For a die width w the core is (w − 4.32) by (1.5 w − 4.32), and solving for 23,846 um² gives w of about 129.7 um. We round w to two sites (0.108 um), so the die is 129.708 by 194.562 um. The core then holds 704 rows of 2,322 sites, 125.388 by 190.080 um, and the utilization comes to 46.02%. Tap cells (0.4% of the core) and the buffers that placement adds are not counted.

Macros
~~~~~~

The codebook macros stand upright with their top edges on the core's north edge. Each has its pins on one long edge on M4, and its read data leaves the lower 37 um of that edge. u_codebook[0] (MY) and u_codebook[1] (R0) face each other across the lane channel of lanes 0 to 7, and u_codebook[2] (MY) and u_codebook[3] (R0) face each other across the channel of lanes 8 to 15. u_codebook[0] is flush with the west edge, u_codebook[3] with the east edge, and u_codebook[1] and u_codebook[2] stand back to back in the middle, where neither has pins. The two channels share what is left of the core width, (125.388 − 4 × 16.72) / 2 = 29.25 um each, and the row leaves the lower 106 um of the core to the south band.

The table macros stand upright on the core's south edge with their pins facing each other, u_page_table (MY) to the west and u_free_ring (R0) to the east. The page manager sits in the channel between them and around it. They stay 16.1 um off the east edge so that the ``out_`` pins keep their M4 tracks.

Every macro has a 2 um halo in which no row or cell is placed. A row piece narrower than 14 um beside a macro gets no tap, so a macro is either flush with a core edge or leaves at least 14 um of row beyond its halo, and a channel between two macros is at least 14 um plus both halos. Because rows are cut at whole sites, the table channel is 18.144 um and the east gap 16.102 um.

Pins
~~~~

The ``in_`` pins run over the south half of the west edge, from 2 um above the south-west corner to the middle of the edge, and the ``out_`` and ``irq_`` pins do the same on the east edge. Each bus is in bit order from south to north, and in_data comes first as one block with nothing between its bits. Neighbouring pins alternate between M4 and M6. clk, rst_n, scan_en and the chain ports are on the south edge on M5 and M7, between the south-west corner and the halo of u_page_table. The chain ports go in pairs (scan_in[i] beside scan_out[i]), chains 0 to 7 west of rst_n, clk and scan_en and chains 8 to 15 east of them.

=====  ====  =========================================  ======  ========
edge   pins  order from the south or west end           layers  pitch
=====  ====  =========================================  ======  ========
west   274   in_data, in_tag, in_valid, in_ready        M4, M6  0.348 um
east   299   out_data, out_addr, out_valid, out_ready,  M4, M6  0.319 um
             irq_ring_low
south  35    chains 0 to 7, rst_n, clk, scan_en,        M5, M7  2.074 um
             chains 8 to 15
north  0
=====  ====  =========================================  ======  ========

Power grid
~~~~~~~~~~

The cells take VDD and VSS from M1 and M2 rails on every row. M5 straps (0.12 um wide) and M6 straps (0.288 um) run at a 5.4 um pitch over the whole core, macros included, and the M5 straps pick up the macros' M4 supply pins. M8 and M9 straps are 1.6 um wide at a 21.6 um pitch, and the M9 straps are the block's supply pins. M6 and M8 both run east to west, so they cannot meet by vias alone, and we join them through sparse M7 straps (0.544 um at 21.6 um), which take about 6% of the M7 tracks. The vias above M6 use a cut pitch of 0.078 um (V6, V7) and 0.114 um (V8) to meet the cut spacing rules. Signals route on M2 to M7 only.

Scan
~~~~

Every flop but the two of kvc_reset_sync becomes its scan twin after the floorplan, and the chains are stitched by location after the first global placement. The flops are sorted west to east into 16 stripes of equal count, and each chain runs north through the west half of its stripe and back south through the east half, so both of its ends lie near the south edge. Since release 1.1 the clock-tree stage stitches them again once the tree is built: the flops are grouped by the leaf buffer or clock gate that clocks them, the groups fill the 16 chains from west to east, and each chain runs north and back south through its groups as before, so that neighbours on a chain share a leaf and their scan path needs no hold repair (runs/hold_recovery.rst). The netlist at RTL freeze gives chains of 480 and 481 flops (7,685 in all). Since SDFHx1 has only QN, each stage inverts. scan_en reaches the SE pins through a tree of BUFx4 cells placed by location, each driving at most 24 pins.

Targets that the floorplan check holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  ==================================================================================================================
item                                      target
========================================  ==================================================================================================================
utilization after scan, before placement  46% within 0.5 points
outline                                   west and east edges 1.5 times the others, within 0.2%
codebook macros                           MY, R0, MY, R0 from west to east, on the north edge, equal lane channels
table macros                              MY and R0 facing each other, on the south edge in its east half, at least 14 um of row plus halo off the east edge
macro edges                               flush with the core edge or at least 14 um of row beyond the halo
keep-out                                  no row or cell within 2 um of a macro
``in_`` pins                              west edge, south half, M4 or M6
``out_`` and ``irq_`` pins                east edge, south half, M4 or M6
other pins                                south edge, M5 or M7
buses                                     in bit order, in_data contiguous
chains                                    16, from scan_in[i] to scan_out[i], lengths within one flop, every scan flop on one
scan_en                                   every SE pin behind a buffer tree, no leaf net over 32 pins
layers                                    signals on M7 and below, supply straps on M8 and M9, supply pins on M9
========================================  ==================================================================================================================

Fast grade (kvc_fast)
---------------------

kvc_fast is the block's second speed grade, clocked at 800 ps (1.25 GHz) at the same SS corner. Its RTL is kvc's, unchanged, so the pipeline, the units and the latency table above hold as they stand. The latency stays 268 cycles from the first key beat to the first output beat, two inside the bound of 270, and 268 cycles of 800 ps take 214.4 ns against 252.2 ns at 941 ps. The grade is closed by synthesis and layout alone, in kvc's outline with kvc's macro and pin places, so that it can take kvc's place in a top.

Timing budgets at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are derived as for the base grade, with the same 28 ps setup uncertainty, 5% late derate, flop figures and derated macro figures. A register-to-register stage has 800 - 28 = 772 ps between the clock edges at its registers. Taking off the 54 ps clock-to-output and 28 ps setup of an LVT SDFHx1 and then the derate leaves (772 - 54 - 28) / 1.05, about 657 ps, of nominal logic and wire, against about 790 ps at 941 ps. A stage into a macro has 772 - 57 - 55 = 660 ps, and a macro read 772 - 240 - 28 = 504 ps of wire and buffers.

The neighbours close at the same clock, so each edge keeps the share of the period that it leaves outside in the base grade. That gives 319 ps outside on the west edge and 400 ps on the east edge (constraints/kvc_fast_func.sdc). A west input then has 800 - 319 - 28 = 453 ps from the pin to its first register, and an east output 800 - 400 - 28 = 372 ps from the clock at its register to the pin. out_ready stays the tight one. After the 60 ps enable setup of an ICGx1 it has about 310 ps for the input buffer and the wire to the packer. Scan shift keeps its 10 ns clock and 3,000 ps outside.

==================  =========  =============  =======================================================
port                direction  outside (ps)   budget inside the block
==================  =========  =============  =======================================================
in_data, in_tag,    in         319            453 ps from the pin to the input register
in_valid
in_ready            out        319            453 ps from the clock to the pin, through the reset gate
out_data, out_addr  out        400            372 ps from the clock at the output register to the pin
out_valid           out        400            372 ps, through the reset gate
irq_ring_low        out        400            372 ps from its register in the page manager
out_ready           in         400            372 ps to the packer, about 310 ps before the gate setup
rst_n               in         none           400 ps from the pin to the first synchronizer flop
scan_en, scan_in,   in, out    400 (func)     6,972 ps in shift (10,000 - 3,000 - 28), never binding
scan_out                       3,000 (shift)
==================  =========  =============  =======================================================

Pipeline stages at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The stages are those of the base grade's table, with the registers outside the lane path added. Beside each budget is the worst setup slack that run 22 measured when it timed release 1.1.1's routed layout with the fast constraints (runs/fast_plan.rst). That is the base grade's implementation at the new clock, so it shows what each stage must gain, not what kvc_fast reaches.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - budget
     - run 22 (ps)
     - closed by
   * - 0
     - west pin to the input register
     - 453 ps (port budget)
     - +8.9
     - meets
   * - 1
     - input register to the parser, key register and sequencer
     - about 657 ps
     - +25.7
     - meets
   * - 2
     - read address register to the four codebook macros
     - 660 ps
     - +327.1
     - meets
   * - 3
     - codebook read data to the centroid registers
     - 504 ps
     - +512.5
     - meets
   * - 4
     - lane difference
     - about 657 ps
     - -55.2
     - buffer trees on the subvector nets from setup repair on placement estimates, and faster cells
   * - 5
     - lane square
     - about 657 ps
     - -76.6
     - LVT and SLVT cells in the squarers from synthesis at maximum effort
   * - 6
     - lane sum of four
     - about 657 ps
     - -99.5
     - LVT and SLVT cells in the adders of the four squares
   * - 7
     - lane outputs to the distance registers at the tree inputs
     - about 657 ps, nearly all wire
     - +568.5
     - meets
   * - 8
     - argmin tree, 16 to 4
     - about 657 ps for two levels
     - -43.5
     - LVT and SLVT cells in the comparators and selects
   * - 9
     - argmin tree, 4 to 1
     - about 657 ps for two levels
     - -49.2
     - the same
   * - 10
     - running minimum
     - about 657 ps
     - +89.6
     - meets
   * -
     - value quantizer
     - about 657 ps
     - +16.9
     - meets
   * -
     - page manager registers
     - about 657 ps
     - -68.7
     - faster cells in the carry of the malformed counter
   * -
     - page manager to the table macros
     - 660 ps
     - +48.1
     - meets
   * -
     - table read data
     - 504 ps
     - +544.9
     - meets
   * -
     - output packer registers
     - about 657 ps
     - -68.6
     - setup repair on placement estimates and faster cells, from ring_available in the page manager to the entries' page_address
   * - 267
     - output register to the east pins
     - 372 ps (port budget)
     - +22.4
     - meets
   * -
     - in_ready
     - 453 ps (port budget)
     - +104.8
     - meets
   * -
     - out_ready to its registers and gates
     - 372 ps (port budget)
     - +25.1
     - meets

In run 22 every stage inside the block lost exactly the 141 ps between the two periods. The seven stages that miss do so by 43.5 to 99.5 ps, and each of them runs between registers, none from a port or a macro. Five more meet with less than 30 ps (the west inputs, the stage into the parser, key register and sequencer, the value quantizer, the east outputs and out_ready), and they get the same repair. The codebook stages, the table reads and the lane-to-tree wires keep over 300 ps.

The routed kvc_fast of run 23 met every one of these stages (runs/fast_grade.rst). Its tightest are the lane sum of four (+32.8 ps), the lane square (+35.9 ps), the lane difference (+42.7 ps) and the tree's 16-to-4 stage (+44.0 ps), on the flow's parasitics, and sign-off gave the block +37.7 ps.

A level of the argmin tree takes about 345 ps with RVT cells alone, more than the 330 ps or so a level that the stage now leaves, so both tree stages rely on LVT and SLVT cells.

Threshold voltages
~~~~~~~~~~~~~~~~~~

The flops stay LVT, for the reasons given under Timing budgets. Synthesis maps the logic from the RVT, LVT and SLVT libraries as it does for kvc, but at maximum effort where kvc uses medium effort, so that it spends faster cells on the stages that miss above. SLVT is capped at 35% of the cells, as in the base grade, and LVT has no cap.

The fast grade's synthesis in this release's build gave the figures below (``make fast-synth``, build/kvc_fast/synth/cells_by_unit.txt and the synthesis log). kvc's column is ``make synth`` in the same build, which gives the figures of run 1.

================================  ===========================  ===========================
figure                            kvc, 941 ps                  kvc_fast, 800 ps
================================  ===========================  ===========================
cells in the netlist              25,410                       25,508
SLVT cells                        396 (1.6%)                   712 (2.8%)
distance lanes                    11,520                       11,824
value quantizer                   2,056                        2,132
output packer                     5,235                        5,039
clock, by synthesis's estimate    met with nothing to spare    missed by 4 ps
================================  ===========================  ===========================

Every other unit moved by 28 cells or fewer. The SLVT share stays far under its cap, and the count is well inside the 28,000 cells that the grade's limits plan and their ceiling of 56,000 (signoff/kvc_fast.limits.toml). The synthesis log puts the latest path in the lane square stage, from ``g_lane[0].u_lane.magnitude[17]`` to ``g_lane[0].u_lane.square[47]``, and the 4 ps that it misses by are left to setup repair in the layout.

Floorplan and layout
~~~~~~~~~~~~~~~~~~~~

kvc_fast keeps kvc's die of 129.708 by 194.562 um. The floorplan stage takes the die width from the grade's settings (``fixed_die_width`` in flow/kvc_fast.tcl) instead of sizing the core from the netlist as the Outline section does, so the utilization follows from the fast netlist's area. The macros and pins are placed by the same rules as kvc's, so every macro and every pin stands where it does in kvc. The floorplan check is given kvc's die and holds the grade to it.

Global placement differs in two ways, both set in flow/kvc_fast.tcl and acted on in flow/global_place.tcl. scan_en is kept from buffering until global placement ends. Timing-driven placement would otherwise buffer it, and once the chains and the enable tree are stitched those buffers are left without loads on a net that no mode times. Setup is also repaired on placement estimates at the end of global placement, ahead of the chain stitch so that no repair buffer splits a chain, where kvc repairs setup only after the clock tree. kvc keeps scan_en out of placement too, and repairs setup only after the clock tree. The static drop is judged with the macro powers scaled to 1.25 GHz (3.53 mW for a codebook macro, 1.18 mW for a table macro).

Compact derivative (kvc_compact)
--------------------------------

kvc_compact is the block for a slot of at most 18,000 um², with the same 1.5 aspect and the stream still entering on the west edge and leaving on the east edge. It keeps the base grade's clock (941 ps at SS), its constraints and budgets, and release 1.2's function, the configuration readback in the STATUS beat. Its RTL and bench are kvc's sources with the readback ECO's RTL and bench patches applied to a copy (eco/readback.mk), so rtl/ and tb/ are unchanged and kvc's netlist stays as it is. The pipeline, the units, the latency table and the timing budgets above hold for it as they stand. Its own files are flow/kvc_compact.mk, flow/kvc_compact.tcl, constraints/kvc_compact_func.sdc and constraints/kvc_compact_shift.sdc, kvc_compact.json and signoff/kvc_compact.toml, and it builds under build/kvc_compact.

Outline
~~~~~~~

The die keeps the 1.5 aspect exactly and steps by two sites (0.108 um), as kvc's does. The widest such die under 18,000 um² has w ≤ √(18,000 / 1.5) = 109.545 um, so w = 109.512 um (1,014 sites) and the die is 109.512 by 164.268 um, 17,989.3 um². The margins stay 2.16 um (eight rows) on every side, as in kvc, so that the pins' reach from the edge to the rows and the check's rules stay the same. The core is then 105.192 by 159.840 um, 1,948 sites by 592 rows, 16,813.9 um².

Sizing from a utilization, as the Outline section does for kvc, does not land under the limit. The compact's first synthesis gives 4,086.9 um² of cells; scan insertion adds 560.2 um² and the macros take 6,320.2 um², 10,967.3 um² in all. A target of 65% would ask for a core of 16,872.8 um², a die width of 109.661 um rounded to 109.620 um, and a die of 18,024.8 um², over the limit. So the floorplan stage takes the die width from the grade's settings (``fixed_die_width``, as kvc_fast does), and the utilization follows from the netlist: 10,967.3 / 16,813.9 = 65.23%. The settings give 65.2% as the plan, and the floorplan check holds the netlist to it within 0.5 points.

The specification's 46% starting utilization stays the base grade's, and no outline under 18,000 um² can hold it, since 46% of this netlist needs a core of 23,842 um². kvc was sized at 46% because the lane-to-tree wiring was expected to dominate, and the releases since have measured it: in kvc the lane-to-tree paths keep +709.6 ps of slack at 941 ps and their longest routed net is 40.5 um. The compact does not make those wires shorter. At placement its longest lane-to-tree net is 42.2 um against kvc's 40.7 um, with +728 ps of slack (run 25), because the narrower channels stack the lanes higher. What the 46% was meant to protect is slack, and the compact keeps over 700 ps of it on those paths, so the derivative starts at 65.2%.

Macros and lane channels
~~~~~~~~~~~~~~~~~~~~~~~~

The data flow is kvc's, and so is the arrangement. Each cycle the four codebook macros give 512 read bits, 128 to each of the four lanes on either side of a macro's pin edge; the 16 distances converge on the argmin tree, and the stream crosses from the west edge to the east edge. The codebook macros stand in one row against the north edge, MY, R0, MY, R0 from west to east, u_codebook[0] and u_codebook[1] facing each other across the channel of lanes 0 to 7, and u_codebook[2] and u_codebook[3] across the channel of lanes 8 to 15. The read data leaves the lower 37 um of each pin edge, so the lanes sit at the foot of their channel and in the band below it, and the tree sits in the band between the two channels' feet. The table macros stand on the south edge facing each other, 16.102 um off the east edge, with the page manager between them, and the table channel is 18.144 um, as in kvc.

At the compact's core the channels share (105.192 − 4 × 16.72) / 2 = 19.156 um each, against 29.254 um in kvc, and 19.156 um is more than the 18 um that a channel needs (14 um of tapped row and two 2 um halos). Between the halos a channel holds row pieces of 15.12 um (whole sites) by 84 um, about 1,270 um². The 16 lanes take 1,863.2 um² after scan insertion, 931.6 um² for the eight lanes of a channel, which would fill 73% of the channel if every lane cell stood in it, more than the placement density of 0.70 allows. So part of the lanes must stand in the band below. The codebook row stands at y = 78.000 um, a whole number of M4 pitches, and leaves a south band of 73.8 um between the core's south edge and the row's halo, against 104.1 um in kvc.

The placement does not split the lanes by stage. On run 27's placement 36% of the lane area stands below the macros' foot (33% in kvc), made of whole lanes (lanes 0, 1, 4 and 8 almost entirely), and the lanes that stay in a channel stack higher, so that 30% of the lane area lies above the 37 um of the pin edge that the read data leaves, against 15% in kvc. The read-data nets are therefore longer than kvc's (routed, 12.8 um on average and 32.8 um at most, against 7.7 and 20.3 um), which costs switching power on 512 nets that toggle every cycle but leaves the read stage over 700 ps of slack. Release 1.4 was placed so, and this is listed among its weaknesses. Lane regions now hold each lane beside the slice of the read port that feeds it (Lane regions, below).

Each rule of the Macros section stands: every macro has a 2 um halo, u_codebook[0] and u_codebook[3] are flush with the west and east core edges, u_codebook[1] and u_codebook[2] stand back to back, u_free_ring leaves a row piece of 14.094 um beyond its halo to the east edge, and the table channel leaves 14.04 um, and every macro's pins face the logic they feed.

Pins
~~~~

The pins keep kvc's edges, order and layers. With kvc's rule, from 2 um above the south corner to the middle of the edge, the spans would end at y = 82.134 um, and 21 west and 23 east pins would stand beside u_codebook[0] and u_codebook[3] or their halos, which start at y = 76.0 um (14 and 15 of them beside the macros themselves, whose obstructions cover M4). So on the compact the west and east spans end at the lower edge of the codebook row's halo (``pins_below_codebook_halo`` in flow/kvc_compact.tcl): from y = 2.0 to 76.0 um.

=====  ====  =========================================  ======  ========  ===========
edge   pins  order from the south or west end           layers  pitch     kvc's pitch
=====  ====  =========================================  ======  ========  ===========
west   274   in_data, in_tag, in_valid, in_ready        M4, M6  0.270 um  0.348 um
east   299   out_data, out_addr, out_valid, out_ready,  M4, M6  0.247 um  0.319 um
             irq_ring_low
south  35    chains 0 to 7, rst_n, clk, scan_en,        M5, M7  1.497 um  2.074 um
             chains 8 to 15
=====  ====  =========================================  ======  ========  ===========

Neighbouring pins alternate between M4 and M6, so pins on one layer stand 0.540 um apart on the west edge and 0.495 um on the east edge. The south pins run from the south-west corner to the halo of u_page_table, now at x = 54.386 um.

Power grid
~~~~~~~~~~

The grid is kvc's, strap for strap: M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 at 21.6 um, and M8 and M9 at 21.6 um with the block's supply pins on M9. On the smaller die that makes 10 M9 straps where kvc has 12, for about the same power. The drop follows the local density more than the total power: kvc's 1.20% scaled by power predicted 1.42% for kvc_fast, which measured 2.20%.

The plan was to judge the drop at placement by the placement report's static drop (flow/place_report.tcl), scaled by kvc's ratio of sign-off to report. That does not carry from one layout to another. The report gave the compact 3.39% (VDD) and 3.48% (VSS). kvc's ratios (0.600 and 0.635) make that 2.03% and 2.21%, but kvc_fast's own ratios (0.961 and 1.005) make it 3.26% and 3.50%, and the two calibrations straddle the limit. So the go for the grid was taken from sign-off's own drop check on the compact's first routed layout, at the workload's power: 1.46% (10.3 mV) on the worst rail (run 27), with kvc's strap pitch. A finer M5 and M6 pitch stays in hand should a later layout come near 3%.

Targets that the floorplan check holds for kvc_compact
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check of the section above runs with the compact's own targets (``make compact-check-floorplan``): utilization 65.2% within 0.5 points, the die of 109.512 by 164.268 um, and every other row of that table as it stands. One rule was added for every design: no west or east pin stands beside a macro or its halo, where a macro stands beside an edge when less than 14 um of tapped row lies between its halo and that core edge. kvc's, kvc_eco's and kvc_fast's pins keep it too, since their spans end 9 um below the codebook row's halo.

Spare cells
~~~~~~~~~~~

kvc_compact carries groups of spare gates and scan flops, so that a later fix of its function can be made in the metal layers alone. Release 1.2's readback ECO shows the size of change that spares cannot take. It added 69 NOR3x1, 65 INVx1, 65 AND2x2, 20 OA332x1 and 5 OR2x2 to kvc's output packer and no flip-flop, and its repair added a BUFx10, two BUFx5 and a BUFx4f for two nets of 74 and 71 loads (Register readback as a functional ECO on the routed layout, section 3). A change like that is a placement ECO again. A fix after the base layers is expected to be a few gates and a register or two, so each group holds the cells below. Each gate's inputs are tied low and its output is left open until a fix uses it.

=========  =====================  ==========  ================  ==================
kind       cell                   area (um²)  leakage, TT (nW)  delay, SS
=========  =====================  ==========  ================  ==================
inv, inv2  INVx1_ASAP7_75t_R      0.044       0.05              18.6 ps
nand2      NAND2x1_ASAP7_75t_R    0.087       0.09              21.6 ps
nand3      NAND3x1_ASAP7_75t_R    0.160       0.12              25.2 ps
nor2       NOR2x1_ASAP7_75t_R     0.087       0.08              22.1 ps
nor3       NOR3x1_ASAP7_75t_R     0.160       0.09              25.8 ps
and2       AND2x2_ASAP7_75t_R     0.087       0.15              33.6 ps
or2        OR2x2_ASAP7_75t_R      0.087       0.15              35.7 ps
xor2       XOR2x1_ASAP7_75t_R     0.175       0.23              38.3 ps
xnor2      XNOR2x1_ASAP7_75t_R    0.175       0.23              34.9 ps
ao21       AO21x1_ASAP7_75t_R     0.087       0.12              36.0 ps
oa21       OA21x2_ASAP7_75t_R     0.102       0.18              37.5 ps
buf        BUFx4f_ASAP7_75t_R     0.117       0.27              30.1 ps
tie        TIELOx1_ASAP7_75t_R    0.044       0.00
flop       SDFHx1_ASAP7_75t_L     0.365       2.61              62.7 ps, CLK to QN
=========  =====================  ==========  ================  ==================

The figures come from the libraries that the flow reads. Leakage is the state-independent value, and the delay is the mean of rise and fall from the slowest input, for a 20 ps input slew and 1.44 fF of load. A group without its flop takes 1.458 um² and leaks 1.8 nW.

The gates are RVT and have the smallest drive that repair may use, x1, or x2 where the kit has no x1. Their leakage is negligible beside the block's 0.81 mW. The timer warns about XOR2x1 and XNOR2x1. The RVT FF library gives each of their inputs an unconditional non-unate arc beside the two conditional arcs of the SS library, and the timer passes that arc by. The warning comes for every RVT size as soon as a cell is linked, XOR2xp5 included, and the FF corner still times A to Y through the FF library's own conditional arcs (13.4 to 23.3 ps for XOR2x1 at 20 ps and 2.88 fF). So it does not matter for a spare, whose output is open, or for a fix that uses one, and we take x1, the size the netlist itself uses. BUFx4f and BUFx5 have the same area. BUFx4f is faster up to about 30 fF and BUFx5 beyond it, and a net as wide as the readback ECO's would take the buffers of two groups in any case.

The flop is LVT, as the design's own registers are. An RVT SDFHx1 takes 115 ps for clock to output and setup against 82 ps for LVT (Timing budgets), and a register that a fix adds must meet its stage's budget like any other. The LVT flop leaks 2.6 nW against 0.27 nW, about 55 nW for all the spare flops together.

Number and spacing
^^^^^^^^^^^^^^^^^^

A spare in a path adds its own delay and the wire to it and back. Behind a BUFx2 at SS the delay grows by 3.0 to 3.5 ps per fF between 1.4 and 23 fF, and the flow's signal wire has 0.173 fF/um, so a wire costs about 0.5 ps/um. The distance from a cell to its group therefore sets what a fix spends. It is measured from the cell's centre to the centre of the nearest group's cells, in Manhattan distance.

The driver matters as much as the distance. The design review timed spares wired into real paths of the first placement (doc/design_review.rst, D1). In the control units an AND2 cost 44 ps behind the packer's page-address logic (12.7 um there and back) and 61 ps on the skid gate's enable (23.4 um). The lanes' sum-of-four adders end in an FAx1, which slows by about 3.9 ps per um of wire, and a spare there cost 106 to 162 ps, more than the routed slack of those ends. A fix in the lanes' arithmetic is therefore a placement change, and the groups among the lanes and the argmin tree serve rewiring and their control bits.

=====================================================  ========  ====================  ===========================
cells                                                  reach     wire there and back   INVx1 or NAND2x1 in a path
=====================================================  ========  ====================  ===========================
u_output_packer, u_page_manager, u_input_parser and    14 um     28 um, 14 ps          about 34 ps behind a BUFx2
u_sequencer
other units, and every signal pin                      19 um     38 um, 19 ps          about 40 ps behind a BUFx2
lanes and argmin tree                                  28 um     56 um                 a placement change
=====================================================  ========  ====================  ===========================

An XOR2x1 or a complex gate adds up to 20 ps more. Fixes are likeliest in the four control units, which decode, count, page and pack, so the groups stand closest there. A fix that needs more of one kind than a group holds takes it from the next group, which is also near there. The port pins and the macros' pins count as cells, because the clock-tree stage puts a buffer beside every port pin and beside each macro's clock pin.

The groups are placed by farthest-point clustering on the global placement. A new group goes to the cell that is farthest from every group in units of its reach. Every group then moves to the point that minimizes the largest such distance to the cells nearest it, and from there to the nearest site on a row, outside the macros and their halos. Groups are added until every cell is within reach of one. A cell that global placement left over a macro counts at the edge of the macro's halo, where legalization will put it. The groups are numbered from south to north, and from west to east at the same height.

The check of the spares holds three distance rules on the placed and routed layouts, each 2 um over its reach: 21 um from every standard cell to a group, 30 um for the cells of the lanes and the tree, and 32 um from every cell outside the lanes and the tree to a group with a flop (below). The 2 um cover legalization and the buffers that the chain stitch and the tree place after the groups. On the first placement of this kind a scan-enable buffer stood 20.13 um from its group.

On the global placement of the compact's current layout this gives 43 groups. By the cells that each serves most, 15 stand among the output packer, 3 among the value quantizer, 2 by the key register, 1 by the input parser, 1 by the top level's own cells, 18 among the lanes and the argmin tree, and 3 by the pins. No group serves u_page_manager first, but every one of its cells is within 14 um of a group. The farthest cell or pin stands 18.99 um from a group at global placement, the farthest cell of a control unit 13.97 um and of the lanes and tree 19.09 um, and the farthest cell outside the lanes and tree 29.00 um from a group with a flop.

===================  =====  ==========
cell                 count  area (um²)
===================  =====  ==========
INVx1_ASAP7_75t_R    86     3.76
NAND2x1_ASAP7_75t_R  43     3.76
NAND3x1_ASAP7_75t_R  43     6.90
NOR2x1_ASAP7_75t_R   43     3.76
NOR3x1_ASAP7_75t_R   43     6.90
AND2x2_ASAP7_75t_R   43     3.76
OR2x2_ASAP7_75t_R    43     3.76
XOR2x1_ASAP7_75t_R   43     7.52
XNOR2x1_ASAP7_75t_R  43     7.52
AO21x1_ASAP7_75t_R   43     3.76
OA21x2_ASAP7_75t_R   43     4.39
BUFx4f_ASAP7_75t_R   43     5.02
TIELOx1_ASAP7_75t_R  43     1.88
SDFHx1_ASAP7_75t_L   21     7.65
total                623    70.35
===================  =====  ==========

The 623 cells are 2.2% of the 28,697 routed cells of the compact's current layout, above the 1.5% first aimed at, because the control units' 14 um reach sets the number of groups. They leak 0.13 µW at TT. Their 70.35 um² are 0.42% of the core, and the floorplan check measures the starting utilization before they are placed.

Gates and flops
^^^^^^^^^^^^^^^

Each group's TIELOx1 drives every input of the group's gates and the D pin of its flop, on a net of its own. The gates, the tie cell and the tie net are dont_touch, so repair neither removes nor resizes them. The net's dont_touch also keeps the router's tie rule from buffering it, which would otherwise put buffers behind a tie cell of 27 or 28 loads (627 buffers at global route in a trial without it).

A spare flop cannot be tied like a gate. The chain stitch takes every flop whose master is a scan twin, and the clock-tree stage restitches every flop whose SI has a net. With SE tied, the flop would load its tied D during shift and the chain would shift a constant. With its clock open or tied, the flop would stop the tree stage or never shift. So a spare flop is placed before the stitch with CLK on the ``clk`` net that the ungated registers share before the tree, SE and SI on ``scan_en`` as every scan flop's are until the stitch, and D alone on the tie net. The stitch then puts SI and QN on a chain and SE on the enable tree, so that full scan in 16 chains holds for every flop, spares included. With 21 spare flops the chains hold 481 or 482 flops. A dont_touch register stops the tree builder, so the flops are not dont_touch, and the check compares the spares of every stage with those placed, by name and master.

A clocked flop costs power even with its D tied. At TT and 941 ps an SDFHx1 draws 1.25 µW inside, its clock pin 0.25 µW, and its share of the clock tree about 0.34 µW (2.62 mW over 7,693 sinks in run 29). That is about 1.8 µW, or 0.44 pJ a token-head. Release 1.4's energy margin is 34.5 pJ (11,065.5 against 11,100 pJ), so the flops go where a fix will add its registers, not into every group. A fix adds registers in the units outside the lanes and the tree, so the step gives a flop to the group nearest the cell outside them that is farthest from any flop, until every such cell is within 30 um of one. A register that a fix adds starts a new path with the whole period, so it can stand farther off than a gate. On the compact's current placement this gives 21 flops, six of them in groups that mostly serve lane cells. On the first placement of this kind four spare flops had a leaf buffer of their own (8.3 µW, Design review, D6). The 21 flops take about 9 pJ of the margin, and the leakage of all the spares 0.03 pJ.

Flow and names
^^^^^^^^^^^^^^

The spares are placed at the end of global placement (flow/spare_cells.tcl, which flow/global_place.tcl runs when ``place_spare_cells`` is set), and detailed placement legalizes them with the rest. flow/settings.tcl leaves the step off, so kvc, kvc_eco and kvc_fast are placed as before. flow/kvc_compact.tcl turns it on and gives the kinds and their masters, the tie and flop masters, the reaches of each kind of cell and of the flops, and the distance rules. The step writes its groups to build/kvc_compact/global_place/spares.txt, with each group's place, the unit it mostly serves and its cells, and it fails if a cell stands beyond a rule.

=========================  =================================================================
name                       instance or net
=========================  =================================================================
``spare_g<kk>_<kind>``     gate of group kk (two digits, from 00), kind one of inv, inv2,
                           nand2, nand3, nor2, nor3, and2, or2, xor2, xnor2, ao21, oa21, buf
``spare_g<kk>_tie``        the group's TIELOx1
``spare_g<kk>_flop``       the group's SDFHx1, in the groups chosen for flops
``spare_g<kk>_tie_lo``     the tie net
=========================  =================================================================

Lane regions
~~~~~~~~~~~~

Global placement holds every lane, and the argmin tree, in boxes of its own (``lane_regions`` and ``argmin_tree_region`` in flow/kvc_compact.tcl, made into regions by flow/lane_regions.tcl). The target is a routed read-data net of at most 10 um on average and 25 um at the longest.

Lane 4m + k reads bits 32k to 32k + 31 of u_codebook[m], and that slice of the pin edge lies 9.216k to 9.216k + 9.0 um above the macro's lower edge at y = 78.0 um. From the bottom the slices run 78.0 to 87.0, 87.3 to 96.2, 96.5 to 105.4 and 105.7 to 114.6 um. u_codebook[0] and u_codebook[2] have their pins on the west side of their channel and u_codebook[1] and u_codebook[3] on the east side, so each macro's lanes take the half of the channel on its own side, 7.56 um wide.

Every lane has 105.81 um² of cells in the netlist and 116.45 um² after the scan swap, which needs 166 um² at the placement density of 0.70. The half channel beside the 37 um of read-data pins holds 7.56 × 38.9 × 0.70 = 206 um² of cells, or 1.8 lanes. A lane below the macros stands at least 11 um below the lowest pin of slice 1 and 21 um below that of slice 2. Our first regions put slices 0 and 1 below the macros and slices 2 and 3 in the foot, and on global routes the slice 1 lanes measured 19 to 21 um on average and up to 28 um. So only the slice 0 lanes stand below the macros, under their macro's corner, 2 to 11 um from their pins. The boxes of slices 1, 2 and 3 are stacked in the half channel, each reaching into its own slice. Slice 1 straddles the foot of the channel and ends 1.3 um inside its slice, slice 2 encloses its slice, and slice 3 starts 2.1 um below the top of its slice. More than half of the lane area could stand below the macros only with the slice 1 lanes there too.

A stacked box is 89 rows (24.03 um) high and 181.7 um², and a corner box is 9.72 by 19.44 um, 189.0 um², so the lanes fill them to 0.64 and 0.62. The rest leaves room for the buffers that timing-driven placement adds, about 3% of the area. The argmin tree's box lies between the feet of the two channels and below the corner boxes of u_codebook[1] and u_codebook[2], filled to 0.35. Without it the placer put the tree above the stacks, at the top of the channels.

=====  ====================  ================  =================  ===================================================
lane   reads                 x (um)            y (um)             where and why
=====  ====================  ================  =================  ===================================================
0      u_codebook[0] 31:0    11.178-20.898     56.430-75.870      under its macro's corner, 2 to 11 um below its slice
1      u_codebook[0] 63:32   20.898-28.458     64.530-88.560      across the channel's foot, its top in the slice
2      u_codebook[0] 95:64   20.898-28.458     88.560-112.590     around its slice
3      u_codebook[0] 127:96  20.898-28.458     112.590-136.620    upwards from the top of its slice
4      u_codebook[1] 31:0    36.018-45.738     56.430-75.870      as lane 0, under u_codebook[1]
5      u_codebook[1] 63:32   28.458-36.018     64.530-88.560      as lane 1, in the east half of the channel
6      u_codebook[1] 95:64   28.458-36.018     88.560-112.590     as lane 2
7      u_codebook[1] 127:96  28.458-36.018     112.590-136.620    as lane 3
8      u_codebook[2] 31:0    63.774-73.494     56.430-75.870      as lane 0, under u_codebook[2]
9      u_codebook[2] 63:32   73.494-81.054     64.530-88.560      as lane 1, in the west half of the east channel
10     u_codebook[2] 95:64   73.494-81.054     88.560-112.590     as lane 2
11     u_codebook[2] 127:96  73.494-81.054     112.590-136.620    as lane 3
12     u_codebook[3] 31:0    88.614-98.334     56.430-75.870      as lane 0, under u_codebook[3]
13     u_codebook[3] 63:32   81.054-88.614     64.530-88.560      as lane 1, in the east half of the east channel
14     u_codebook[3] 95:64   81.054-88.614     88.560-112.590     as lane 2
15     u_codebook[3] 127:96  81.054-88.614     112.590-136.620    as lane 3
tree   all 16 distances      45.738-63.774     56.430-75.870      between the channels' feet, where the lanes' outputs
                             36.018-73.494     45.630-56.430      meet
=====  ====================  ================  =================  ===================================================

The regions are inclusive, but the router's detailed placer keeps every cell out of a region that its group does not own, whatever the region's type. With the regions in place the clock tree builder put none of its buffers among the lanes, and the tree's skew rose from 18.5 to 100.7 ps. The regions therefore end with global placement, and the detailed placement stage removes them before it legalizes, so that scan, clock and repair buffers can stand among the lanes.

On the global routes of this placement the read-data connections measure 10.9 um on average and 22.8 um at the longest, where release 1.4's layout measures 14.4 and 35.3 um in the same way (12.8 and 32.8 um routed). Of the lane area 36.9% stands below the codebook row, 40.4% beside the read-data pins and 22.7% above them (run record kvc_compact lane regions).

Revision A1 of kvc_compact
--------------------------

kvc_compact goes to the chip first, and its layout with the mended input parser, its macros clocked 60 ps ahead and its clock leaves aiming at 45 ps (GDS a7db4b9b…) is its revision A0. Revision A1 (kvc_compact_a1) makes `irq_ring_low` high while the ring holds at most RING_LOW pages instead of fewer (Eranthis-KVC interface, Inclusive ring-low level). The base layers of A0 are taken as made, so A1 has A0's cells in A0's places, fill included, and its pins, outline and clock tree. Only wires and vias change, and the fix is built from the spare cells that A0 carries.

The cone on A0's netlist
~~~~~~~~~~~~~~~~~~~~~~~~

The ring-low level is the register `u_page_manager.ring_low_level$_DFF_P_`, an SDFHx1 at (88.07, 53.73). Its D net, `u_page_manager._0568_`, is driven by the inverter `u_page_manager._1082_` from the AO32 `u_page_manager._1065_`, and the two compute reset | (ring_count < ring_low), the true next state. Synthesis kept the register's polarity, so D carries the level itself.

The flops have only a QN output. Each count bit is read either from its flop's QN net, which carries ~count[k], or from the inverter after it, which carries count[k]. RING_LOW is read only as ~low[k], since no inverted copy of it reaches the comparator. The count flops stand at x = 80 to 85 um, y = 52 to 56 um, and the comparator's gates at x = 81 to 86 um beside them. RING_LOW's bits 0 to 6 stand at x = 43 to 46 um and bits 7 and 8 at x = 67 to 70 um. The QN nets of bits 2 to 8 run to the comparator themselves, on M2 to M7. Timing repair put two inverters in series after the QN of bits 0 and 1, beside the flops, so those QN nets stay local, and `net862` and `net864` carry ~low[0] and ~low[1] to the comparator on M2 to M6.

We proved these roles on the netlist's logic, with each cell's function from the libraries, not from the names. The cone of the register's D reads the nine ring_count QN nets, the nine ring_low QN nets and the reset synchronizer's second stage, and nothing else. Over all 2^18 values of count and threshold, with count[k] the inverse of ring_count[k]'s QN and low[k] the inverse of ring_low[k]'s, D equals count < low out of reset and 1 in reset. Because count < low is also ~low < ~count, the comparison alone cannot tell the two operands apart. Each ring_low flop loads beat_data[k] out of reset and bit k of 16 in reset, and reads no count bit, while the ring_count flops read all nine count bits, and under some settings of their other inputs their next state is count + 1 or count − 1 for every count. That fixes both the operands and the weight of each bit.

===  ==============  ======================  ===============
bit  ~count (QN)     count (inverter)        ~low
===  ==============  ======================  ===============
0    _0820_          _2326_                  net862
1    _0821_          _2325_                  net864
2    _0822_          _2328_                  _0813_
3    _0823_          u_page_manager._0068_   _0814_
4    _0824_          _2329_                  _0815_
5    _0825_          _2335_                  _0816_
6    _0826_          u_page_manager._0330_   _0817_
7    _0827_          u_page_manager._0332_   _0818_
8    _0828_          _2324_                  _0819_
===  ==============  ======================  ===============

The comparator is a carry chain of AO221, OA331, OA332 and AO32 gates, each of which takes count[k] and ~low[k] of one or two bits together with the result of the bits below. It holds no net that is the equality of a bit pair or of a group of bits. Its first net, `u_page_manager._0543_`, is ~low[0] | count[0] | (count[1] & ~low[1]), which is 1 at count = 1 and low = 0, where the bits differ, and each later net mixes the order of the lower bits into its own. So the fix builds the whole equality from spares.

The logic
~~~~~~~~~

The register's next state becomes the old one ORed with ring_count == ring_low over all nine bits. In reset the old next state is 1, so the OR keeps reset as it is. For each bit we take whichever form of the count suits the spare, since XOR2(count, ~low) and XNOR2(~count, ~low) both equal (count[k] == low[k]), and XOR2(~count, ~low) is its inverse. A group has one XOR2 and one XNOR2, so nine comparisons take five groups. Four groups compare two bits each and combine them in their own NAND2, and the fifth compares one bit and gives its inequality directly. The register's own group, g18, takes the rest.

=================  ==========================================  ==================
gate               inputs                                      output
=================  ==========================================  ==================
spare_g15_xor2     u_page_manager._0332_ (count[7]), _0818_    a1_eq7
spare_g15_xnor2    _0828_ (~count[8]), _0819_                  a1_eq8
spare_g15_nand2    a1_eq7, a1_eq8                              a1_ne78
spare_g22_xor2     _2335_ (count[5]), _0816_                   a1_eq5
spare_g22_xnor2    _0826_ (~count[6]), _0817_                  a1_eq6
spare_g22_nand2    a1_eq5, a1_eq6                              a1_ne56
spare_g17_xor2     _2325_ (count[1]), net864                   a1_eq1
spare_g17_xnor2    _0820_ (~count[0]), net862                  a1_eq0
spare_g17_nand2    a1_eq0, a1_eq1                              a1_ne01
spare_g11_xor2     _0822_ (~count[2]), _0813_                  a1_ne2
spare_g18_xor2     _2329_ (count[4]), _0815_                   a1_eq4
spare_g18_xnor2    _0814_, _0823_ (~count[3])                  a1_eq3
spare_g18_nand2    a1_eq3, a1_eq4                              a1_ne34
spare_g18_nor3     a1_ne78, a1_ne56, a1_ne01                   a1_eq_high
spare_g18_nor2     a1_ne2, a1_ne34                             a1_eq_low
spare_g18_ao21     A1 a1_eq_high, A2 a1_eq_low, B _0568_       a1_ring_low_next
=================  ==========================================  ==================

The register's D moves from `u_page_manager._0568_` to `a1_ring_low_next`, and `_0568_` goes on to the AO21's B input. The fix uses 16 gates: five XOR2, four XNOR2, four NAND2, a NOR3, a NOR2 and an AO21. The five groups keep 49 gates, their ties and g18's flop, and the other 38 groups are untouched. eco/ring_low_fix.tcl holds this table, and the layout stage applies it.

Places, wire and timing
~~~~~~~~~~~~~~~~~~~~~~~

g18 stands beside the register, 6 to 8 um from it, and within 3 um of every count and RING_LOW pin that its gates read. The four other groups are those with the shortest branches. g15 (x = 69 um) stands on RING_LOW's bits 7 and 8, g17 (x = 97 um) beside the packer's loads of net862 and net864, g22 (y = 62 um) north of the count flops and g11 (y = 35 um) south of them. g23 is 26 um from the register, nearer than g11 and g15, but at x = 105 um every comparison it could take would need 45 um or more of branches. The table gives Manhattan distances between cell origins, and each branch is measured from a gate's input to the nearest pin already on the net that it reads. The routed branch joins the net's nearest wire segment on M2 to M4 instead (Routing and layers). The route step lists each branch's length from the input's centre (make a1-layout), 0.4 to 23.3 um, among them 19.6 and 9.1 um for net862 and net864, whose wiring runs on M4 and M5 between the packer's loads and g17.

=====  =================  ===============  ==========================  ===========
group  bits               from register    branches (um)               output (um)
=====  =================  ===============  ==========================  ===========
g15    7, 8               28 to 30 um      23.1, 1.2, 19.5, 1.2        23.9
g22    5, 6               18 to 19 um      9.9, 14.7, 13.4, 13.9       14.4
g17    0, 1               13 to 14 um      17.9, 2.5, 18.7, 4.3        18.0
g11    2                  28 um            21.1, 20.6                  21.7
g18    3, 4, and the OR   6 to 8 um        1.7, 1.7, 2.3, 0.6          local
=====  =================  ===============  ==========================  ===========

The scratch route of make a1-layout draws 332 um of wire for the 18 branches, the 16 new nets and the six nets routed again, 44 um on M2, 159 um on M3 and 129 um on M4. The four group outputs of 14 to 24 um are driven by NAND2x1 and XOR2x1 into one input each, so none of them needs a spare BUFx4f.

We timed A0 and the fix on placement estimates at SS for setup and FF for hold (make a1-estimate). Both layouts are estimated the same way, so the differences hold though the figures are not sign-off's.

=========================================  ===================  ===================
path                                       setup, SS            hold, FF
=========================================  ===================  ===================
fix paths into the register                at least 462.5 ps    at least 38.4 ps
old next state into the register (B)       320.8 → 250.9 ps     38.0 → 64.6 ps
worst path through a loaded count bit      195.3 → 157.0 ps     rises on every bit
worst path through a RING_LOW bit          320.8 → 250.9 ps     at least 41.4 ps
=========================================  ===================  ===================

The largest loss on a count bit is 59.2 ps on u_page_manager._0332_ (534.3 → 475.1 ps), then 56.2 ps on _0828_ and 51.9 ps on _0822_ (217.3 → 165.4 ps, into the free ring's address). Every figure stays far above the goals of +50 ps setup and +4 ps hold. On these estimates the whole block reads +54.8 ps of setup at SS and −69.6 ps of hold at FF in both layouts, against +72.5 and +6.7 ps in A1's sign-off (run 70). So only the differences between the two layouts are used here.

Routing and layers
~~~~~~~~~~~~~~~~~~

The router moves neighbouring nets and clock trunks during an ECO whatever their wire type. So the changed nets are routed in a scratch session read from A0's DEF with the netlist change, in which every other net is held as special wiring, and their wiring is spliced into a copy of A0's DEF.

A net that only gains a load keeps its wiring whole. A cell pin of the net is no target for its branch, since the held wiring shuts it in. In the scratch session a 144 nm piece of the net's nearest wire segment on M2 to M4 becomes a pin of a net of its own with the new input, and the rest of the segment stays held, so the router reaches the piece by a via and never runs along the old wire. The splice adds the branch to the net's old wiring and leaves out the router's patches inside the piece, which the old segment already covers. RING_LOW's nets reach M5 to M7, and a whole new route would remove those shapes. The new nets and the five tie nets, which lose the inputs that the fix takes, are routed whole. So is `u_page_manager._0568_`, which loses the register's D. Its old route lies on M2 and M3.

The scratch route leaves markers where a held segment is cut for a branch's pin, since it reads each cut end as a line end of another net. They go with the splice, and the router's check of the spliced layout must find no violation at all. A marker between two branches stays. On A0 the branch of `_0814_` from the XNOR2's B input took a pin 75 nm above the pin of `_0816_`'s branch, and both met the same M3 track at x = 82.341 um, where their V3 cuts were 48 nm apart. The finish stopped on five violations between the two nets at (82.34, 52.64) um. The XNOR2 is symmetric, so `_0814_` goes on its A input instead, whose pin lies 72 nm further east. Its branch then runs on M3 at x = 82.449 um straight to the gate without a V3, and the check finds no violation (make a1-layout). A branch wire can also run a few nanometres past its pin along its own net's wire, as net862's did on M4 for 15 nm, so the splice leaves out a branch wire that lies on a kept wire of its net on the same layer and line, where the wiring check would find the two overlapping.

The scratch routes are held to M2 to M4, with the cells' pins on M1 reached through V1. The fix therefore changes V1, M2, V2, M3, V3 and M4. A VIA12 carries an M1 pad, but every new one lands inside a cell pin, so the M1 mask stays as it is. Sign-off's frozen check counts a via on both of its metals, so its layer list holds V4 to M9 and leaves M1 out. The record compares the masks of the two GDS files as well. No cell is added, removed, moved or resized, and no repair command runs.

Faults
~~~~~~

signoff/kvc_compact_a1.toml holds three faults, each of which must fail for its own reason.

- A0's rule in A1's source (the RTL patch with `<` again) fails the bench.
- A layout in which one gate of the fix keeps an input on its tie net (`spare_g11_xor2` A) fails equivalence. Its GDS is made from its own DEF, so that layout and netlist agree.
- A layout in which the ECO stage gave one cell another size, with its wires left as they were, fails frozen on base_layers. The cell is an unused spare of an untouched group (`spare_g26_inv`, INVx1 to INVxp67 of the same outline), so its wires still meet its pins and nothing but the cell differs.

Wide-codebook derivative (kvc_wide)
-----------------------------------

kvc_wide is kvc_compact with its codebook in two fakeram7_256x256 macros (33.25 by 84.0 um, 256 words of 256 bits) in place of four fakeram_256x128 (16.72 by 84.0 um). It keeps what the SoC sees: revision A1's function (release 1.2's readback and the inclusive ring-low level), the clock of 941 ps at SS, the constraints and port budgets, the compact's die of 109.512 by 164.268 um, and the compact's pins in the compact's order and layers, so it drops into the compact's place. The two table macros stay. Its sources are A1's patched copy with the patches of wide/ and one new wrapper (wide/kvc_wide.mk), and its own files are flow/kvc_wide.tcl, flow/kvc_wide_floorplan.tcl, constraints/kvc_wide_func.sdc and constraints/kvc_wide_shift.sdc, kvc_wide.json and signoff/kvc_wide.toml. No file that an earlier design builds from changes, and the design builds under build/kvc_wide.

Codebook mapping
~~~~~~~~~~~~~~~~

The interface puts centroid ``c`` of subvector ``s`` at codebook address ``8s + g`` with ``g = c / 16``, so each address holds 16 centroids ``j = c mod 16``, and a beat of pair ``p`` carries ``j = 8p + i`` for ``i`` from 0 to 7, centroid ``i`` in bits ``32i + 31`` to ``32i`` (Eranthis-KVC interface, Codebook). The two designs hold the same word in different macros:

==================  ==============================================  ==============================================
                    kvc_compact                                     kvc_wide
==================  ==============================================  ==============================================
macros              u_codebook[0..3], fakeram_256x128               u_codebook[0..1], fakeram7_256x256
centroid j          macro j / 4, from bit 32(j mod 4)               macro j / 8, from bit 32(j mod 8)
beat of pair p      writes macros 2p and 2p + 1, 128 bits each      writes one whole word of macro p
read, 16 lanes      all four macros, lane l takes j = l             both macros, lane l takes j = l
read, 8 lanes       first slot j = l, second slot j = 8 + l         first slot j = l, second slot j = 8 + l
==================  ==============================================  ==============================================

At 16 lanes lane ``l`` reads bits ``32(l mod 8)`` up of macro ``l / 8``, which is centroid ``8(l / 8) + l mod 8 = l``, as it is in the compact, where it reads bits ``32(l mod 4)`` up of macro ``l / 4``. At 8 lanes a group takes two slots, and only the first reads the macros. Lane ``l`` takes bits ``32l`` up of macro 0 (``j = l``) in the first slot, and keeps bits ``32l`` up of macro 1 (``j = 8 + l``) from the same read for the second, which are the centroids that the compact's lane takes from macros ``l / 4`` and ``l / 4 + 2``. The read address is the sequencer's, unchanged, so at every codebook address every centroid reaches the same lane in the same slot as in the compact, and the argmin and its ties are the same.

The sequencer is the compact's. In a cycle it drives the macros either for a read, with every select high, or for a codebook write, with the selects of the beat's pair high and ``write`` set, never both. A beat is written only in a cycle in which no pass issues a read (``codebook_write_ready``), so a write never shares a cycle with a read, the pass's last one included, and at 8 lanes the second slots read no macro at all. In kvc_wide macro ``p`` takes the select of the compact's macro ``2p``, so a write selects one macro and a read both, and since reads and writes never share a cycle, a beat that waits for the pass's last read cannot meet a read on either macro. The selects of the compact's macros ``2p + 1`` load nothing and synthesis removes their registers.

=================  ===================================================================================
module             ports
=================  ===================================================================================
kvc_codebook_wide  clk, select, write, address[7:0], write_data[255:0], read_data[255:0],
_sram              rtl/kvc_codebook_wide_sram.sv, the only module that names fakeram7_256x256
=================  ===================================================================================

The top's two codebook instances and the lanes' taps are a patch on A1's copy of kvc.sv (wide/kvc_wide_rtl.patch). The project's model of the macro (models/fakeram7_256x256.v) is written from the macro's pin list and Liberty view like the others. With no write mask, a beat writes the whole word, which is what the interface asks.

Floorplan
~~~~~~~~~

The data flow is the compact's: 512 read bits a cycle from the codebook to 16 lanes, 16 distances into the argmin tree, and the stream from the west edge to the east edge. What changes is the pin edge. A wide macro carries 256 read-data and 256 write-data pins on one 84 um M4 edge, at a 0.144 um pitch (every third M4 track), where a 256x128 macro carries half as many on the same edge. The read data leaves the lower 36.8 um of the edge (y = 78.0 to 114.8 um with the row at y = 78.0 um) and the write data enters the 36.8 um above it (117.7 to 154.5 um). The table below compares two arrangements of the row against the north edge at this die.

=========================  ===============================================  ===============================================
                           A: one central channel (chosen)                  B: two outer channels
=========================  ===============================================  ===============================================
macros                     u_codebook[0] MY at the west core edge,          both back to back in the middle, pins facing
                           u_codebook[1] R0 at the east edge, pins facing   the west and east edges
channel                    105.192 − 2 × 33.25 = 38.692 um, 34.67 um        two of 19.346 um, 17.35 um each between one
                           between the halos, 16 lanes                      halo and the core edge, 8 lanes each
read-data wire             each lane beside its 4.6 um slice of its edge    the same
lane-to-tree wire          the tree under the channel's foot, lanes above   the tree in the middle of the south band, 35 to
                           it and beside it: about 26 um at the most from   50 um from either channel in x, and up to 85 um
                           a lane's box to the tree's                       from the top of a channel
write data                 wd_in[i] of the two macros on the same M4 track  wd_in[i] on opposite edges, 66.5 um apart
                           across the channel, 38.7 um                      across both macros
room                       34.67 × 84 = 2,912 um² between the halos         2 × 17.35 × 84 = 2,915 um²
=========================  ===============================================  ===============================================

Both hold the same room, and both put each lane's register beside its read slice. A is chosen because its lanes and tree stand together and its write data crosses one channel on straight M4 tracks, where B splits the lanes across the die and runs every write bit over both macros. The table macros stay where the compact has them, on the south edge facing each other across the page manager's channel.

Lane regions
^^^^^^^^^^^^

Lane ``8p + k`` reads bits ``32k`` to ``32k + 31`` of u_codebook[p], the slice from y = 78.0 + 4.608k to 78.0 + 4.608(k + 1) um. Each lane has 116.45 um² of cells after the scan swap, 166 um² of boxes at the density of 0.70, and eight lanes need 1,330 um², where the half channel beside the 37 um of read pins holds 17.33 × 37 = 641 um². So eight lanes do not fit beside their pins. What must stand there is only each lane's 32 centroid registers, the loads of the read data (11.66 um²). So each lane's centroid registers get a box of their own beside their slice, 4.05 by 4.59 um (75 sites by 17 rows) between the halo and x = 41.472 um, filled to 0.63, and the rest of the lane gets a main box:

=====  ===============================  ========================  ==========================================
lanes  main box                         x (um)                    y (um)
=====  ===============================  ========================  ==========================================
4, 5   channel, below                   41.472-48.114, -54.756    78.030-102.060
6, 7   channel, above                   41.472-48.114, -54.756    102.060-126.090
0, 1   under u_codebook[0]'s corner     26.082-37.422             61.290-75.870 and 46.710-61.290
2, 3   under u_codebook[0], west        14.742-26.082             61.290-75.870 and 46.710-61.290
tree   under the channel                37.422-72.090             61.290-75.870
=====  ===============================  ========================  ==========================================

Lanes 8 to 15 mirror lanes 0 to 7 about the die's centre line (x' = 109.512 − x), so lanes 0 to 7 stand on the west side of the channel and 8 to 15 on the east. Every box lies on the site and row grid. The main boxes hold 104.79 um² each, at 0.634 under the macros and 0.657 in the channel, and the tree's 261 um² fill its box to 0.52. The main boxes of lanes 0 to 3 stand below the macro and beside the tree, those of lanes 4 to 7 above the tree, so the longest gap from a lane's main box to the tree's box is the 26.2 um from y = 102.06 to 75.87 um, for lanes 6, 7, 14 and 15, and 11.3 um in x for lanes 2, 3, 10 and 11. The wire from a centroid register to the rest of its lane, up to about 45 um for lanes 3 and 11, stays inside the lane's first stage, which has most of the 941 ps. The channel above y = 126.09 um, 36 um high, is left free. The sequencer's write-data register, whose 256 bits each drive the same M4 track of both macros, has no region, and the placer puts it where its input from the parser and its two loads meet.

The centroid boxes are kvc_wide's own step (flow/kvc_wide_regions.tcl, run by flow/kvc_wide_global_place.tcl in place of the shared region script). Two arrangements without them were placed and routed first, and both missed the read-data target (runs/wide_floorplan.rst). With the centroid box part of the lane's region, the placer is free to put a register anywhere between its pin and the rest of its lane, since both nets cost the same length there, and the lanes whose main box stands below the macro left half their registers in it: 10.4 um on average and 51.4 um at the longest. Lanes stacked as slabs across the half channel, each beside its slice, spread their registers over the slab's width and gave 14.1 and 34.7 um.

Pins and pin access
^^^^^^^^^^^^^^^^^^^

The pins are placed by the compact's rule with the same halo figures, so they are the compact's pins. The codebook row stands at y = 78.000 um, as the compact's does, because both macros are 84.0 um high, and the west and east spans end at its south halo, y = 76.0 um. The row's south halo and the table macros' halos stay 2.0 um.

Every macro keeps a 2.0 um halo on each side. At the pin edge the halo is the whole keep-out to start with: the escapes leave on M4, the edge's own layer and direction, and the centroid registers stand just past the halo, so each read bit needs an M4 stub of 2 to 6 um and a via down to its register. The write bits run on M4 across the channel from one macro to the other, with a branch to their register. Global routing keeps the compact's reserves (a quarter of every signal layer, a tenth of M6). If the congestion map at global route shows the pin edges over capacity, the keep-out at the edge is widened in x alone, by a placement blockage beside the halo, so that the pins stay where the compact's rule puts them. The pin edges are judged on the congestion map of the global routes before detailed routing.

Power grid
^^^^^^^^^^

The grid is the compact's, strap for strap, from flow/power_grid.tcl with the wide macros in the macro list. The M5 straps that cross the macros pick up their M4 supply pins as they do the compact's. Sign-off's power and drop checks add the locked macro powers to each instance's own view: 9 mW to each wide macro, whose view gives 3.0 mW, for 12 mW, and 1 mW to each table macro, so the codebook counts the compact's 24 mW (4 × (3.0 + 3) there, 2 × (3.0 + 9) here). Half as many macros carry it, so the current enters through 66.5 um of macro width in two blocks instead of four, and the drop is judged on the first routed layout.

Spare cells
^^^^^^^^^^^

The spare cells are the compact's: the same kinds and masters, the tie cells, the LVT scan flops on the chains, and the same reaches, distance rules and flop rule, placed by flow/spare_cells.tcl over kvc_wide's placement and checked by its check. The number of groups follows from the placement.

Targets
^^^^^^^

=============================================  ===================  =======================================
figure                                         target               kvc_compact, release 1.5
=============================================  ===================  =======================================
read-data nets, routed                         mean ≤ 10 um,        9.4 um, 19.2 um
                                               longest ≤ 25 um
lane-to-tree net, routed, longest              ≤ 60 um              82.3 um
lane-to-tree slack at SS, worst                ≥ +300 ps            recorded in the run
global-route overflow, compact's reserves      none                 none
setup at SS, hold at FF (sign-off)             ≥ +50 ps, ≥ +4.0 ps  +109.9 ps, +6.9 ps
energy per token-head at TT                    ≤ 11,100 pJ          11,063.6 pJ
static drop                                    ≤ 3%                 1.46% (first routed layout)
hold-repair cells                              ≤ 250, none from     recorded in the run
                                               the clock tree
=============================================  ===================  =======================================

The lane-to-tree target follows from the boxes. The longest gap between a lane's main box and the tree's is 26.2 um, and a net from a lane's output register to the far side of the tree can add the tree box's height (14.58 um) and half its width (17.33 um), 58.1 um in all, so 60 um is the bound, against the compact's 82.3 um. The tree's own stages keep the margins that the Pipeline stages section gives them. Routed wire, power at TT with the macros' share apart, energy and the drop are recorded beside the compact's.

RTL freeze
----------

The RTL is frozen at commit e44b818, the last change to rtl/. The outline froze with it: the die is 129.708 by 194.562 um and the core 125.388 by 190.080 um (runs/, run 5). A later RTL change needs a reason from a report, a review or a failing test, and goes through the same review as the plan.

The outline is now a limit of the specification. The die area may not exceed 25,237 um² (the frozen die is 25,236.4 um²), and the die height over its width must lie between 1.499 and 1.501 (it is 1.5000). Sign-off judges both as goals, so a change that moves the outline fails sign-off.

The planned size changed at freeze as well. Trial synthesis gave about 25,400 cells at 16 lanes, so that is now the planned size in place of the earlier 50,000, and the ceiling of the cell count is twice it, 50,000 cells, in place of 100,000. Synthesis settings alone move the count by about half, which is why the ceiling leaves that much room. Sign-off's size check allows 1.5 times the figure in the limits, so the 50,000 stated here is the tighter bound.

Since freeze, one RTL change has gone in (commit 90dba69, run 7). The parser's two assertions now start only after a cycle of reset, because from an all-ones start they fired before the reset had acted. The change touches assertions and a flag that only they read, and synthesis gives the same netlist as before.

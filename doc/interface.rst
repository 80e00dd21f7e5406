Bromeliad-SCU interface
=======================

The macro `scu` is one grouped-offset sparse convolution unit. It takes tiles
from the chain bus on its west edge, passes every beat on to its east
neighbour, computes one group of output channels of each tile, and streams the
requantized results to the row collector on its north edge. The host programs
it over AHB-Lite on the south edge and learns of each finished tile from
`irq_done`. This note gives everything that is visible at the ports and in
the registers. The plan gives the internal structure.

Ports
-----

All outputs are driven from flip-flops. `COLS` is the number of MAC columns in
each slice (6 in this build, chosen after the first synthesis).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - `clk`
     - in
     - 1
     -
     - core clock, 869 ps (1.15 GHz) at SS
   * - `rst_n`
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - `hclk`
     - in
     - 1
     -
     - fabric clock, 2.5 ns, asynchronous to `clk`
   * - `hresetn`
     - in
     - 1
     -
     - fabric reset, active low, asserted asynchronously, released on a
       rising edge of `hclk` as AHB-Lite requires
   * - `cin_data`
     - in
     - 64
     - clk
     - chain beat data from the west neighbour
   * - `cin_tag`
     - in
     - 8
     - clk
     - chain beat tag
   * - `cin_valid`
     - in
     - 1
     - clk
     - a beat is present; the chain has no backpressure
   * - `cout_data`, `cout_tag`, `cout_valid`
     - out
     - 64, 8, 1
     - clk
     - the same beats, two cycles later, to the east neighbour
   * - `res_data`
     - out
     - 64
     - clk
     - one requantized output voxel, column c in byte c, bytes at and above
       `COLS` zero
   * - `res_valid`
     - out
     - 1
     - clk
     - `res_data` holds a result; once high, `res_valid` and `res_data` hold
       until `res_ready` takes the result or the core is reset
   * - `res_ready`
     - in
     - 1
     - clk
     - the collector takes the result in this cycle
   * - `ahb_sel`, `ahb_addr[11:0]`, `ahb_trans[1:0]`, `ahb_write`,
       `ahb_size[2:0]`, `ahb_wdata[31:0]`, `ahb_ready`
     - in
     -
     - hclk
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA,
       HREADY)
   * - `ahb_rdata[31:0]`, `ahb_readyout`, `ahb_resp`
     - out
     -
     - hclk
     - AHB-Lite slave outputs (HRDATA, HREADYOUT, HRESP)
   * - `irq_done`
     - out
     - 1
     - hclk
     - level interrupt: any bit set in both `IRQ_STATUS` and `IRQ_ENABLE`
   * - `scan_en`
     - in
     - 1
     - both
     - scan shift enable; also opens every clock gate
   * - `scan_in[8:0]`, `scan_out[8:0]`
     - in, out
     - 9, 9
     - both
     - scan chains 0 to 7 on `clk`, chain 8 on `hclk`; the outputs are tied
       low in the RTL and connected when the chains are stitched

Chain beats
-----------

A beat is present when `cin_valid` is high. `cin_tag[7:5]` gives its kind.
Every beat, whatever it holds, leaves on `cout_*` exactly two cycles after it
enters, unchanged, unless the core is in reset on edge 0 or +1 of the beat.

.. list-table::
   :header-rows: 1

   * - `cin_tag[7:5]`
     - beat
     - `cin_data` fields
   * - 0
     - header
     - `[5:0]` input channels C (8, 16, 24 or 32); `[25:16]` feature rows R
       (0 to 512); `[41:32]` output voxels N (0 to 512); `[48]` layer-first
   * - 1
     - counts
     - beat j (0 to 6) holds the pair counts of offsets 4j to 4j+3 in
       `[15:0]`, `[31:16]`, `[47:32]` and `[63:48]`; the slot of offset 27
       must be 0
   * - 2
     - weights
     - eight INT8 weights, column c in byte c, for one offset and input
       channel; kept only when `cin_tag[4:0]` equals `GROUP`
   * - 3
     - features
     - one feature row, eight INT8 features, channel 8k+j of the row in
       byte j
   * - 4
     - pairs
     - three lanes, lane i in `[21i+20:21i]`; a lane holds the input voxel in
       `[8:0]`, the output voxel in `[17:9]` and its valid bit in `[20]`;
       bits `[19:18]` and `[63]` are ignored
   * - 5
     - end
     - closes the tile; data ignored
   * - 6, 7
     - reserved
     - passed east and otherwise ignored

Beats other than a header that arrive while no tile is loading (after a
dropped header, for example) are passed east and otherwise ignored. Fields of
a beat outside those listed are ignored. `cin_tag[4:0]` is ignored
on every beat but weights.

A tile is sent in this order: one header, seven counts beats, the weights
(layer-first tiles only), R feature beats, the pair beats, one end beat. Idle
cycles may stand anywhere between beats. Every tile of a layer has the C of
its layer-first tile.

- Weights: for each group g the copy with `GROUP` = g keeps 27 x C words. Its
  word i (counting only words with its group's tag) is offset i div C and
  input channel i mod C. Words of different groups may be interleaved.
- Features: a voxel v with C channels occupies rows v x C/8 to
  v x C/8 + C/8 - 1, and row v x C/8 + k holds channels 8k to 8k+7.
- Pairs: the pairs of offset 0 come first, then those of offset 1, and so on,
  as many for each offset as its count says. The valid lanes of a beat are
  lanes 0 to n-1, and only the tile's last pair beat may have fewer than
  three.

Function
--------

For every output voxel o below N and every column c below `COLS` the
macro computes

    acc(o, c) = sum over all pairs (i, o, k) and channels ch below C of
                feature(i, ch) x weight(k, ch, c)

where k is the pair's offset, feature(i, ch) is channel ch of input voxel i
and weight(k, ch, c) is byte c of the kept weight word of offset k and
channel ch. Products are INT8 x INT8, and the sum is kept in 32 bits, wrapping
on overflow (a sum of at most 1,536 x 32 products of 16,384 cannot overflow).

Each accumulator then leaves as

    y = saturate(round(acc x SCALEc / 2^SHIFT))

with `SCALEc` the unsigned 16-bit scale of column c, the product exact in 48
bits, the division rounded to nearest with ties away from zero, and the result
saturated to [-128, 127]. For SHIFT = 0 no rounding takes place. Where the
layer's `RELU` is 1, a negative y leaves as 0, so the result is max(0, y).

The results of a tile leave as N beats on `res_*`, output voxel 0 first, in
order of output voxel. A voxel that no pair names leaves as
saturate(round(0)) = 0 in every column.

Grouping and padding do not change the result. They set the compute time:
offsets are sorted by count, largest first, ties by lower offset, and offsets
with count 0 are left out. Each group takes up to four offsets, no two from the
same weight bank (offset mod 4), with counts no more than `PAD_LIMIT` below the
group's first offset. An offset that cannot join the open group is left for a
later group, and the offsets after it are still tried. Slices retire one pair
slot every C cycles, and a group lasts as long as its largest count.

Tile phases and completions
---------------------------

A tile is loaded, computed and drained. Its completion is posted when the last
result beat has been accepted (cause done). The next tile may load while the
previous one drains. Its compute starts once its end beat, its grouping and the
previous drain have finished.

Every header receives exactly one completion, with one of three causes.

.. list-table::
   :header-rows: 1

   * - cause
     - `IRQ_STATUS` bit
     - when
   * - done
     - 0
     - the last result beat is accepted; or, for a well-formed tile with N =
       0, its end beat arrives
   * - dropped
     - 1
     - the header is refused; the completion is posted in the cycle after the
       header
   * - malformed
     - 2
     - the tile breaks a rule below; posted at its end beat, or at the header
       that cuts it short

A header is dropped when it arrives:

- while the accumulators are being zeroed after a core reset;
- after the previous tile's end beat and before that tile's compute-done edge
  (a header on that edge is accepted), which covers a loaded tile that waits
  for a drain and a tile in compute;
- when its layer-first bit is 0 and the weights are invalid.

A header that arrives while a tile is loading (after its header and before its
end beat) ends that tile as malformed and starts loading the new one.

A tile is malformed when any of these holds, and is then computed no further:

- C is not 8, 16, 24 or 32, R or N is above 512, or the counts add up to more
  than 1,536;
- the slot of offset 27 is not zero, or a beat arrives out of the order above
  (eight counts beats, or a features beat before the seventh counts beat, for
  example);
- weight beats arrive in a tile whose layer-first bit is 0, or a layer-first
  tile keeps a number of words other than 27 x C;
- the number of feature beats is not R;
- a pair beat has a valid lane above an invalid one, has no valid lane, or
  follows a beat with fewer than three valid lanes;
- the counts do not add up to the number of valid lanes;
- a pair's input voxel i has (i + 1) x C/8 > R, or its output voxel is N or
  above.

The weights become invalid at every layer-first header that is accepted, and
valid again at the end beat of a well-formed layer-first tile. A dropped
layer-first header also makes them invalid, so the layer's following tiles are
dropped until a layer-first tile loads. The tile that may be computing keeps
the weight memory it started with, because no tile loads during a compute.

Memory and clock activity
-------------------------

The idle power of the macro rests on its ten SRAMs, its ten unit clock
gates and its 14 register-bank gates. An SRAM is enabled only for the
accesses of a tile or of the zeroing, and a gate passes only the edges at
which its unit has work, so a macro whose clocks run with nothing to do
enables no SRAM and clocks nothing behind a gate. The statements below hold with `scan_en` low.

Times are counted in rising edges of `clk`. Edge 0 is the edge that samples
the event: a beat (`cin_valid` high), a result beat that is taken (`res_valid`
and `res_ready` high), or the release of a core reset (the first edge that
samples `rst_n` high). A gate passes an edge when its gated clock rises with
it. The core is in reset from the fall of `rst_n` to edge +1 of the release.

A tile's phases are those of "Tile phases and completions", with these edges:

- the load writes each data beat on edge +2 of the beat;
- compute starts once the end beat, the grouping and the previous drain are
  over, at the earliest on edge +4 of the end beat, edge +62 of the seventh
  counts beat and edge +3 of the previous tile's last result beat;
- compute done is 12 + `COLS` edges (18 at six columns) before the first edge
  that samples `res_valid` high for the tile's first result beat;
- the drain runs from the edge after compute done to the edge that takes the
  tile's last result beat;
- the zeroing after a core reset writes from edge +5 to edge +260 of the
  release.

Clock gates
~~~~~~~~~~~

Every gate in the table below takes its clock from `clk` at the root of the
tree, with no other gate above it. Every gate other than the chain's two opens
in a core reset, and passes every edge of it.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - passes, outside a core reset
   * - `u_chain.u_west_gate`
     - west data and tag register
     - edge 0 of every beat, in a core reset too
   * - `u_chain.u_east_gate`
     - east data and tag register
     - edge +1 of every beat, in a core reset too
   * - `u_loader_gate`
     - loader
     - edges +1 to +3 of every beat
   * - `u_memory_gate`
     - feature, pair and weight memories
     - edge +2 of every beat, and every edge from compute start to compute
       done
   * - `u_register_gate`
     - register block and slice-rate counters
     - edge +1 of every beat, every edge from compute start to compute done,
       and the edges while an access to a core register is in flight, none of
       them after the `hclk` edge that ends its data phase
   * - `u_engine.u_gate_group`
     - grouping
     - edge +2 of each of the first seven counts beats of a loading tile, and
       edges +3 to +60 of the seventh, which starts the grouping unless a
       header follows on the next edge
   * - `u_engine.u_gate_gather`
     - gather and weight buffer
     - every edge from compute start to the edge before compute done
   * - `u_engine.u_gate_slice`
     - the four slices
     - as `u_engine.u_gate_gather`
   * - `u_engine.u_gate_scatter`
     - scatter and both accumulator memories
     - every edge from compute start to the edge before compute done, every
       edge of the drain, and edges +3 to +260 of the release of a core reset
   * - `u_engine.u_gate_requant`
     - requantizer
     - every edge of the drain, and edges +3 to +260 of the release of a core
       reset

Accesses to the fabric registers open no gate.

Register-bank gates
~~~~~~~~~~~~~~~~~~~

Fourteen more gates clock wide register banks that load once a pair or less
often. Each takes its clock from `clk` at the root of the tree, beside its
unit's gate and not from that gate's output, and passes an edge only where
that unit's gate passes it too. Like the unit gates, each passes every edge
of a core reset. Their edges show at no port, so the table gives them as
offsets from two events of the scatter unit's work:

- A slice's result edge is the edge on which it hands a finished pair, the
  eight sums and the output voxel o, to the scatter unit (its
  `result_valid` rises).
- The scatter unit holds one result for each slice, the head of that
  slice's queue. A result enters on edge +1 of its result edge, also when
  the head leaves on that edge, and stays until its bank takes it. The
  slices hand over their results on one edge, at least 8 edges apart, and
  each bank takes a head in every write slot, so a result never finds the
  previous one still waiting (run record "Proofs of the surviving
  mutants"). The RTL asserts this (`queue_overflow`).
- The scatter unit adds each result into the accumulator row of its output
  voxel, in `u_engine.u_acc0` for an even o and `u_engine.u_acc1` for an
  odd o, by one read and one write. Read and write slots alternate on the
  edges that its gate passes. In each write slot each bank takes the head
  of the lowest-numbered slice whose head belongs to that bank. That head
  leaves its queue on the last edge of the slot, which is edge -1 of the
  read of its row (edge 0 being the edge on which the SRAM samples the read
  with `ce` high). The write of the sum is sampled on edge +3 of the read.

A compute read or write below is an access of an accumulator SRAM from
compute start to compute done, so the drain and the zeroing after a reset
are not counted. Here s is a slice (0 to 3) and b an accumulator bank (0 or
1).

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - passes, outside a core reset
   * - `u_engine.g_slice[s].u_slice.u_result_gate`
     - slice s's result register, the eight sums and the voxel (201 bits)
     - the result edge of every pair of slice s
   * - `u_engine.u_scatter.g_queue[s].u_entry_gate`
     - the head of slice s's queue (201 bits)
     - edge +1 of every result of slice s
   * - `u_engine.u_scatter.g_bank[b].u_issue_gate`
     - the issue register of bank b, the row and the eight values (200 bits)
     - edge -1 of every compute read of bank b
   * - `u_engine.u_scatter.g_bank[b].u_add_gate`
     - the add register of bank b (200 bits)
     - edge +1 of every compute read of bank b
   * - `u_engine.u_scatter.g_bank[b].u_sum_gate`
     - the write data of bank b, eight sums (192 bits)
     - edge -1 of every compute write of bank b

SRAM enables
~~~~~~~~~~~~

An SRAM is enabled (`ce` high) only in these cases, with `we` high for the
writes. Here a tile has C channels, B = C/8 channel blocks, R feature beats,
W pair beats, P pairs (valid lanes), P\ :sub:`k` pairs of offset k and N output
voxels. Pair p is the tile's p-th valid lane, counting from 0, with input
voxel i and output voxel o. The weight banks 0 to 3 are `u_wgt0` to `u_wgt3`.

.. list-table::
   :header-rows: 1

   * - memories
     - load (writes)
     - compute (reads, and writes of the accumulators)
     - drain
   * - `u_feat0`, `u_feat1`
     - one per feature beat, even rows to `u_feat0` and odd rows to `u_feat1`,
       R in all
     - one per pair and channel block b, of row i x B + b, from `u_feat0` for
       an even row and `u_feat1` for an odd one, B x P in all
     - none
   * - `u_pair0`, `u_pair1`
     - one per pair beat, even words to `u_pair0` and odd words to `u_pair1`,
       W in all
     - one per pair, from `u_pair0` where p div 3 is even and `u_pair1` where
       it is odd, P in all
     - none
   * - `u_wgt0` .. `u_wgt3`
     - one per kept weight word, the words of offset k to bank k mod 4, so 7C,
       7C, 7C and 6C in a layer-first tile and none in another tile
     - eight per channel block of a pair of offset k, from bank k mod 4, so
       C x P\ :sub:`k` for offset k
     - none
   * - `u_engine.u_acc0`, `u_engine.u_acc1`
     - none
     - one read and one write per pair, in `u_acc0` for an even o and `u_acc1`
       for an odd o
     - one read of each row below N, even rows in `u_acc0` and odd rows in
       `u_acc1`, so (N + 1) div 2 and N div 2, each followed on the next edge
       by a write of zero to the same row

The zeroing after a core reset writes each of the 256 rows of both accumulator
memories once, from edge +5 to edge +260 of the release, and reads nothing.
The grouping works from the counts beats alone and enables no SRAM.

The load writes a beat only while a tile is loading from an accepted header:
beats of a dropped header's tile write nothing, and so do headers, counts and
end beats, weight words of another group and beats while no tile loads. The
loader writes at most 512 feature rows, 512 pair words and 27 x C weight words
of a tile, and a malformed tile up to the beat that ends it. The input memories
are read only from compute start to compute done, and the accumulators are
enabled only in compute, drain and zeroing. No SRAM is enabled at any other
edge, and none from the second edge of a core reset to edge +1 of its release.

The design makes more accesses than a tile strictly needs in these places:

- A pair word holds three pairs, but the gather reads the word once for each
  of its pairs.
- The weight banks are read again for every pair, C words each time, although
  the words of an offset do not change within a tile.
- The feature rows of an input voxel are read again for every pair that names
  it.
- A malformed tile is written up to the beat that ends it, although it is never
  computed.
- The memory gate passes edge +2 of every beat, also of the beats that write
  nothing.
- The memory gate stays open for the whole compute, and the scatter gate for
  the whole compute and drain, also at the edges with no access.
- An accumulator update that follows another on the same row still reads the
  row, and the scatter adds to its own sum instead of the word it reads.

Idle state
~~~~~~~~~~

When no tile waits for compute, computes or drains, the macro is idle from the
latest of these edges on:

- edge +4 of the last beat;
- edge +61 of the last seventh counts beat of a loading tile;
- edge +1 of the last result beat taken;
- edge +261 of the release of a core reset;
- the first `clk` edge after the `hclk` edge that ends the data phase of the
  last access to a core register.

In the idle state no gate passes an edge and no SRAM is enabled or clocked. A
tile that is still loading does not keep the macro busy between its beats.

The testbench reads the enabled read cycles, write cycles and clock edges of
each SRAM model and checks this section against them in every run: the idle
state, the edges of `u_memory_gate` and `u_engine.u_gate_scatter`, and the
counts above for every tile. The other eight gates clock no SRAM, so the
testbench cannot see them.

Registers
---------

Accesses are 32-bit words (`ahb_size` = 2) at word-aligned addresses. Any other
size, an unaligned address or an address outside the map receives an ERROR
response. Writes to read-only registers and to reserved bits are ignored.
Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - bits
   * - 0x000
     - `INFO`
     - fabric
     - RO
     - `[3:0]` COLS; `[15:8]` the revision of this map: 2 from release 1.2,
       1 before
   * - 0x004
     - `GROUP`
     - core
     - RW
     - `[4:0]` output-channel group of this copy; reset 0
   * - 0x008
     - `PAD_LIMIT`
     - core
     - RW, pending
     - `[10:0]` padding limit in pairs; reset 0
   * - 0x00C
     - `SHIFT`
     - core
     - RW, pending
     - `[5:0]` right shift of the requantizer; `[8]` `RELU`, from release
       1.2; reset 0
   * - 0x010
     - `STATUS`
     - core
     - RO
     - `[0]` zeroing, `[1]` loading, `[2]` loaded and waiting, `[3]`
       computing, `[4]` draining, `[5]` weights valid
   * - 0x014
     - `COMPUTE_CYCLES`
     - core
     - RO
     - `[23:0]` cycles from the first slot retirement of slice 0 to its last,
       in the last tile computed; reset 0
   * - 0x018
     - `SLOTS`
     - core
     - RO
     - `[15:0]` slots retired by slice 0 in the last tile computed, padded
       rows and empty slots included; reset 0
   * - 0x020 + 4c
     - `SCALE0` .. `SCALE7`
     - core
     - RW, pending
     - `[15:0]` unsigned scale of column c; reset 0; columns at and above
       `COLS` read 0 and ignore writes
   * - 0x040
     - `IRQ_STATUS`
     - fabric
     - RW1C
     - `[0]` done, `[1]` dropped, `[2]` malformed; write 1 to clear
   * - 0x044
     - `IRQ_ENABLE`
     - fabric
     - RW
     - `[2:0]` enables for the bits of `IRQ_STATUS`; reset 0
   * - 0x048
     - `COMPLETIONS`
     - fabric
     - RO
     - `[7:0]` done, `[15:8]` dropped, `[23:16]` malformed: completions
       received since the fabric reset, each wrapping at 256

A write to a pending register changes its pending copy. The pending copies of
`PAD_LIMIT`, `SHIFT` and `SCALE*` are taken into the layer's copy at every
accepted layer-first header. Grouping uses the layer's copy of `PAD_LIMIT` for
every tile of the layer, and the requantizer loads the layer's copy of `SHIFT`
(`RELU` included) and `SCALE*` when each tile's drain starts. A read returns
the pending copy. A write to `SHIFT` while a drain runs therefore reaches
neither that drain nor the layer in flight, and `RELU` written while the
macro is idle takes effect at the next layer-first header.
`GROUP` takes effect at the next header.

`COMPUTE_CYCLES` and `SLOTS` are updated when a tile's compute finishes, and
read 0 after a tile in which no slot retired. A tile with N = 0 is not
computed and leaves them unchanged.

`COMPUTE_CYCLES` and `SLOTS` give the slice rate: at C channels and without
a bubble, `COMPUTE_CYCLES` = C x (`SLOTS` - 1). Every group of a tile, padded
rows included, adds its largest count to `SLOTS`.

Fabric registers answer with no wait state. A read of a fabric register
returns its value after the edge that ends the address phase, so a read right
behind a write returns the written value, and `irq_done` changes on the same
`hclk` edge as `IRQ_STATUS` and `IRQ_ENABLE`. `ahb_rdata` is undefined in the
data phase of a write. NONSEQ and SEQ transfers are served alike, and IDLE and
BUSY transfers receive a zero-wait OKAY. An access to a core register holds
`ahb_readyout` low while the request crosses to the core and back, typically
six to eight `hclk` cycles; the write has taken effect in the core when the
access completes.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer of
their own domain. Each must be held low for at least 20 ns and eight cycles of
the slower clock, which covers both synchronizers, the clock gates, which reset
opens, and two clock edges in each domain. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - `rst_n` alone
     - empties the pipeline and abandons the tile in flight without a
       completion; abandons completions not yet acknowledged; drops the chain
       (`cout_valid` and `res_valid` low for the reset and until the next beat
       arrives); resets `GROUP`, the pending and layer copies and `STATUS`,
       and makes the weights invalid. After the release the accumulators are
       zeroed, which takes at most 300 cycles, and headers are dropped meanwhile.
   * - `hresetn` alone
     - clears the AHB slave, `IRQ_STATUS`, `IRQ_ENABLE`, `COMPLETIONS` and the
       fabric half of both handshakes. The core goes on with its tile. A
       completion that the fabric has not acknowledged is delivered after the
       release.
   * - both
     - both effects.

While the core is in reset, as the fabric sees it, an access to a core
register receives an ERROR response, and fabric registers answer as usual.

Resets are released through two-flop synchronizers on `hclk`, so their edges
are counted in rising edges of `hclk`, with edge 0 the first edge that samples
the reset pin high. An access whose address phase ends on edge 0 or +1 of the
release of `hresetn` is held in wait states and decided on edge +2, and then
completes as usual. A core-register access that is decided on edge 0 or +1 of
the release of `rst_n` receives ERROR, and one decided on edge +2 or later is
served as usual, a write taking effect as at any other time. An access is
decided on the edge that ends its address phase, or on edge +2 of the release
of `hresetn` where that release holds it.

`rst_n` is asynchronous to `hclk`, so edge 0 is the first `hclk` edge after the
release, except where the release falls within 100 ps of an edge (the
synchronizer's recovery and removal window, with margin), which may or may not
be the first to sample it. Counted from the release, an access decided on the
first or second `hclk` edge after it receives ERROR, and one decided on the
third or later is served as usual. A release up to 100 ps before an edge may
turn the third into an ERROR, and one up to 100 ps after an edge may serve the
second, so the access on that one edge may receive either response.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - register write and an accepted layer-first header in the same core
       cycle
     - the header takes the values from before the write
   * - `GROUP` write and a header in the same cycle
     - the header takes the old `GROUP`
   * - `IRQ_STATUS` clear and a completion of the same cause in the same
       `hclk` cycle
     - the bit stays set
   * - two completions in the same cycle, or while an earlier one is still
       crossing
     - each is counted in the core, and one handshake delivers every
       completion counted before it starts, so `COMPLETIONS` can step by more
       than one; the order between causes is free
   * - a header during a drain, with no tile loaded and waiting
     - accepted; the new tile loads during the drain
   * - a header while a loaded tile waits for a drain, or during compute
     - dropped
   * - a header during loading
     - the loading tile is malformed, the new one loads
   * - a header during the post-reset zeroing
     - dropped
   * - an access to a core register during a core reset
     - ERROR response
   * - a core reset during a register access that has crossed
     - ERROR response, unless `ahb_readyout` rises to end the access on one
       of the first two `hclk` edges after the fall or before it, and the
       access then completes as usual; a write may or may not have taken
       effect, and the reset clears it in either case
   * - a fabric reset during a register access
     - the access is abandoned with the bus; a write that the core has taken
       stays
   * - a reset of either domain during a completion handshake
     - core reset: the completions of the handshake are abandoned unless the
       fabric counts them on one of the first two `hclk` edges after the fall
       or before it; fabric reset: they are delivered after the release,
       unless the fabric counted them before `hresetn` fell, and those
       counted on an `hclk` edge less than one `clk` period and 150 ps (the
       synchronizers' window and wires, with margin) before the fall may be
       counted again
   * - `res_ready` low
     - holds the drain only; loading, compute and the chain go on

Source rules
------------

The source must keep the rules of the integration notes, Source rules, and
the testbench keeps them too.

Jodhpur-RTU Specification
=========================

Jodhpur-RTU is the ray traversal unit of one shader core in a phone GPU. It
takes rays from the shader core, walks a compressed four-wide bounding volume
hierarchy (BVH) held in memory, and returns every leaf that a ray may hit as a
candidate record. Primitive tests belong to the shader core, which returns a
shrinking t_max for the ray as it finds hits. The GPU has eight shader cores,
so the unit is placed eight times on the chip.

The unit is built in ASAP7 for a core clock of 900 MHz at the slow corner (SS,
0.63 V, 100 C). Node fills arrive on a fabric clock of 800 MHz that is
asynchronous to the core clock. Sizes, pin counts and budgets in this document
are estimates until they are corrected from the first synthesis, and they are
marked as such where they appear.

Function
--------

A node holds four children. Each child stores one pair of split planes on one
axis, as two 8-bit codes relative to the node's base point and the exponent of
that axis. A child test clips the ray's current interval against the child's
slab and against t_max. A child whose clipped interval is not empty is hit.

Of the children hit, the nearest internal child is visited next with its
clipped interval. The other internal hits are pushed on the ray's stack as one
entry, and every leaf hit leaves the unit at once as a candidate record. A ray
whose node has no internal hit pops its stack, and it finishes with a done
record when the stack is empty. The record sequence of a ray is defined in
*Jodhpur-RTU Interface*, section Ray processing.

Child tests run in a 24-bit floating-point format (FP24) with outward rounding,
so a child that the exact test hits is always reported hit. The unit can report
extra candidates but never misses one.

The unit processes one node per partition per cycle, which is four nodes per
cycle, while node reads hit the cache without bank conflicts and there is at
most one leaf record in any four consecutive nodes of each partition. The leaf
port carries one record per cycle for the whole unit while two or more
partitions have records waiting, which sets the second condition. A partition
alone sends at most four records in five cycles, because its leaf queue has
four credits on a five-cycle loop (section Credit depths). The workload run
(``jodhpur_rtu_tb +test=workload``) must show at least 3.96 nodes per cycle
over its steady window.

Levels and units
----------------

The design has two levels. The top, ``jodhpur_rtu``, holds the shared memory
side and the shader-side ports. The partition, ``rtu_partition``, is hardened
once and placed four times (``u_partition_0`` to ``u_partition_3``).

.. list-table::
   :header-rows: 1
   :widths: 12 22 50 16

   * - Level
     - Module
     - Contents
     - Cells (estimate)
   * - top
     - ``jodhpur_rtu``
     - ray input buffer and dispatch, configuration decoder, hit-update
       buffer, node cache with its crossbar and miss unit, AXI fill manager,
       result return, reset synchronisers and clock-domain crossings
     - 15,000 of its own (planned), 31,039 without buffers, ties and taps
       as placed
   * - partition
     - ``rtu_partition``
     - 32 ray slots, ray store, stack, node setup, child-test lanes, hit sort,
       ray control
     - 26,000 each (planned), 85,209 without buffers, ties and taps as placed

The plan put the unit at about 119,000 cells as placed, with 44 SRAM macros.
The first placement of both levels gives about 412,000 (four partitions of
93,270 and the top's 38,910), with the same 44 macros. The section on sizes
and margins gives the breakdown.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Unit
     - Level
     - Function
   * - ``rtu_ray_store``
     - partition
     - origin, inverse direction, t_max and flags of 32 rays in five
       ``rtu_ray_ram``
   * - ``rtu_stack``
     - partition
     - four-entry stack per ray in four ``rtu_stack_ram`` side by side, with
       pointers, counts, overflow flags and sibling masks in flops
   * - ``rtu_node_setup``
     - partition
     - per-axis offset and scale bounds in FP24 from the node and the ray
   * - ``rtu_child_lane``
     - partition
     - one child test per lane (``LANES`` instances)
   * - ``rtu_hit_sort``
     - partition
     - order of the hit children by entry distance
   * - ``rtu_ray_control``
     - partition
     - node input buffer, slot state and tags, current intervals, pending
       requests, hit-update buffer, push and pop, record queue
   * - ``rtu_dispatch``
     - top
     - ray and hit-update buffers, choice of partition, ray-write and
       hit-update buses
   * - ``rtu_config_decoder``
     - top
     - configuration barrier, root register, invalidation start
   * - ``rtu_node_cache``
     - top
     - four data banks and four tag RAMs, lookup, invalidation sweep
   * - ``rtu_crossbar``
     - top
     - 4x4 crossbar of 256-bit node words from the banks to the partitions
   * - ``rtu_miss_unit``
     - top
     - eight miss status holding registers (MSHRs), replays
   * - ``rtu_fill_manager``
     - top (fabric clock)
     - AXI4 read manager, assembly of the two beats of a node
   * - ``rtu_result_return``
     - top
     - leaf queues per partition and the merge onto the leaf port
   * - ``rtu_async_fifo``
     - top
     - clock-domain crossing of read requests and read beats (two instances)
   * - ``rtu_clock_gate``, ``rtu_sync``, ``rtu_reset_sync``
     - both
     - wrappers for the clock gate cell and the synchronisers

The number of child-test lanes per partition, ``LANES`` in ``rtu_pkg``, is the
parameter that moves the size most. It is 4. Values from 2 to 4 are accepted,
and with fewer than four lanes a node takes two cycles in the lanes (children 0
and 1, then 2 and 3) while the ray control collects both halves before the
sort. The parameter is set in the package because a hardened block is
instantiated without parameter override.

Partition pipeline
------------------

A node word passes the partition in 11 cycles. Cycle 0 is the cycle in which
the word is taken from the node input buffer. The whole pipeline advances
together.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``rtu_ray_control``, ``rtu_ray_store``
     - Node word and slot registered. Ray RAM read address presented.
   * - 1
     - ``rtu_node_setup``
     - RAM data out. Base minus origin, exact difference.
   * - 2
     - ``rtu_node_setup``
     - Unnormalised difference times inverse direction, lower and upper
       product. Scale from the exponent.
   * - 3
     - ``rtu_node_setup``
     - Normalise and round outward. Offset and scale bounds registered.
   * - 4
     - ``rtu_child_lane``
     - Plane code times scale bound.
   * - 5
     - ``rtu_child_lane``
     - Sum with the offset bound, alignment and addition.
   * - 6
     - ``rtu_child_lane``
     - Normalise and round outward.
   * - 7
     - ``rtu_child_lane``, ``rtu_stack``
     - Clip against the current interval and t_max. Hit, enter and exit
       registered. Stack top read address presented.
   * - 8
     - ``rtu_hit_sort``
     - One compare network orders the hits by (enter, child number).
   * - 9
     - ``rtu_ray_control``, ``rtu_stack``
     - Push decision: counts, pointer, stack write enable. Records queued.
   * - 10
     - ``rtu_ray_control``
     - Next request registered in the slot's pending request.

With fewer than four lanes the back of the pipeline is one stage longer, with
the sort in cycle 9, the push decision in cycle 10 and the next request in
cycle 11, so the per-ray loop takes 12 cycles.

The unit boundaries (setup inputs in cycle 1 and outputs at the end of cycle 3,
lane inputs in cycle 4 and outputs at the end of cycle 7, sort outputs at the
end of cycle 8) are fixed. The split of work inside the setup and the lanes is
an estimate to be checked at the first placement.

The per-ray loop runs from cycle 0 to the slot's pending request and takes at
most 12 cycles, and the design uses 11 (12 with fewer than four lanes). An
assertion in ``rtu_ray_control`` checks the bound, and another checks that the
push decision completes in the cycle in which it starts.

Each slot has at most one request or node word in flight. The partition keeps
a pending request (a valid bit and the next node index) for each of its 32
slots and sends them to the node request port in rotating slot order, one per
cycle while it holds a request credit. The request port never stalls the
pipeline. Otherwise a partition whose requests wait on a full miss unit would
stop draining its input buffer, the replays that free the MSHRs would get no
credit, and the unit would deadlock.

The only stall is a full record queue. The stall is taken from a registered
occupancy compare, and the queue keeps room for the records of every node
already between the sort and the queue when the stall takes effect.

The ray RAM is read in cycle 0. A hit update can write the same slot's t_max in
that cycle, and the 1R1W macro then returns undefined data. The read and write
slots are compared, and on a match the update waits one cycle in its buffer, so
the node reads the word as it was and a later node sees the new t_max. The fifth
ray RAM also holds inverse direction bits and the flags, so a copy of the
written field alone could not give a defined word.

The top stack entry is read in cycle 7 and a push writes in cycle 9. A node with
an internal hit pushes and never pops, and a node without one pops and never
pushes, so the entry read in cycle 7 is always current. Because a slot has one
node in the pipeline and the stack RAM address contains the slot, the stack RAM
never reads and writes one word in the same cycle.

Round trip
~~~~~~~~~~

On a cache hit, a ray goes from cycle 0 of one node to cycle 0 of its next node
in about 16 cycles. That is the 11 partition cycles, one cycle to send the
pending request, and 4 cycles from the top's request queue to the word at the
partition input. The figure is an estimate, to be measured
in the workload run. Its use in sizing is given in section Sizes and margins.

Node cache
----------

The cache holds nodes in four direct-mapped banks of 64 sets. Index bits [1:0]
select the bank, bits [7:2] the set, and bits [34:8] are the tag. A node's
children are consecutive indices, so the four children of one node fall in
four different banks.

Each partition sends at most one request per cycle. Each bank serves one index
per cycle, with tag and data read together and the tag compared in the next
cycle. Requests from several partitions for the same index are merged into one
read and the word is sent to every one of them. Requests for different indices
in one bank are served one per cycle under rotating priority among the
partitions. A bank read is granted to a partition only while the partition
holds a credit for its node input buffer, so a word in flight is never
dropped. The banks are single-port, so a fill write takes one bank cycle.

A miss allocates one of eight MSHRs, or joins the one that already holds its
index. An MSHR holds the node index, a 128-bit vector of waiting slots
({partition, slot}) and a data-received bit. When all MSHRs are busy, a
missing request waits at the head of its partition's request queue and stalls
that queue alone.

The fill manager issues one AXI read per MSHR with the MSHR number as ARID. It
keeps the first beat of each ARID in its own 128-bit register, so interleaved
beats of different IDs assemble correctly, and the node is complete when the
last beat of that ID arrives. The node is then written to its bank and tag.
The waiting slots are replayed ahead of new requests, and no later fill can
write that set until the replay has finished. This avoids a livelock between
two indices that map to one set. A read with a response other than OKAY on
either beat installs nothing, and every waiting slot receives a word marked as
an error.

A configuration packet with the invalidate bit, and every core reset, start a
sweep that clears the valid bit of all 64 sets in all four tag RAMs, one set
per cycle in the four RAMs at once. The sweep after reset is needed because
the tag RAMs power up with random valid bits.

Reduced-precision arithmetic
----------------------------

The node setup and the lanes compute in FP24 and compare in FP32. Every step
below is bit-exact, and the reference model and the RTL agree on every bit.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Value
   * - sign
     - [23]
     -
   * - exponent
     - [22:15]
     - bias 127
   * - fraction
     - [14:0]
     -

FP24 values are finite normals (exponent 1 to 254), zero (exponent 0, fraction
0, always written as +0, 24'h000000) and the two infinities (exponent 255,
fraction 0). No subnormal and no NaN is produced. Conversion to FP32 is exact
and appends eight zero bits to the fraction.

Directed rounding is defined over the set {-inf, finite normals, +0, +inf}.
RD(x) is the largest value of the set not above x, and RU(x) the smallest value
not below x. It follows that:

* a positive x below 2^-126 gives RD(x) = +0 and RU(x) = 2^-126,
* a negative x above -2^-126 gives RD(x) = -2^-126 and RU(x) = +0,
* x above the largest finite value gives RD(x) = largest finite and RU(x) = +inf,
* x below the negative largest finite value gives RD(x) = -inf and RU(x) = the
  negative largest finite value,
* an exact zero gives +0 in both directions.

FP32 inputs (origin, inverse direction, node base, t_max) are read with a
subnormal or -0 taken as +0. A t_max that is NaN is read as +inf, both at
dispatch and in a hit update. Comparisons are by value.

Setup
~~~~~

For each axis a, with node base b (FP32), exponent byte e, ray origin o (FP32)
and inverse direction v (FP32):

* The axis is unbounded when b, o or v is infinite or NaN. Its lanes then give
  enter = -inf and exit = +inf.
* D = b - o exactly. d_lo and d_hi are D rounded down and up to a 24-bit
  significand with unlimited exponent range. They are equal when D fits in 24
  bits.
* o_lo = RD(min(d_lo v, d_hi v)) and o_hi = RU(max(d_lo v, d_hi v)). The
  products are exact and rounded once.
* S = v 2^(e-127) exactly, s_lo = RD(S) and s_hi = RU(S).
* negative_a is the sign bit of v after the input rule above.

Offset and scale are carried as lower and upper bounds, because one rounded
offset cannot be outward for both planes when the origin lies inside the node.

Child test
~~~~~~~~~~

For a child on axis a (axis code 0 to 2) with lower code cl and upper code cu,
read as unsigned integers:

* m_lo(c) = RD(c s_lo) and m_hi(c) = RU(c s_hi). A code of 0 gives +0 whatever
  the scale.
* t_lo(c) = RD(m_lo(c) + o_lo) and t_hi(c) = RU(m_hi(c) + o_hi), with the sum
  exact and rounded once. An infinity plus a finite value is that infinity.
* With negative_a = 0, enter_a = t_lo(cl) and exit_a = t_hi(cu). With
  negative_a = 1, enter_a = t_lo(cu) and exit_a = t_hi(cl).
* In FP32 values, enter = max(parent_enter, enter_a) with max(p, q) = (q > p) ?
  q : p, and exit = min(min(parent_exit, exit_a), t_max) with min(p, q) =
  (q < p) ? q : p.
* The child is hit when its axis is not 3 (empty) and enter <= exit. Enter and
  exit are carried on as FP32 bit patterns.

The sum -inf + +inf cannot occur. RD never yields +inf and RU never yields
-inf from finite operands, and s_hi and o_hi come from RU while s_lo and o_lo
come from RD.

Why the test is conservative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take the inputs as read. The plane with code c on axis a lies at b + c 2^(e-127),
so the ray reaches it at the exact distance t(c) = D v + c S.

1. By definition RD(x) <= x <= RU(x) for every real x, including the range
   edges listed above.
2. d_lo <= D <= d_hi, and multiplication by v is monotonic, so D v lies between
   d_lo v and d_hi v. Hence o_lo <= D v <= o_hi.
3. s_lo <= S <= s_hi and c >= 0, so c s_lo <= c S <= c s_hi. Hence
   m_lo(c) <= c S <= m_hi(c).
4. Adding 2 and 3 and rounding outward once more gives t_lo(c) <= t(c) <=
   t_hi(c).
5. For v >= 0 the exact slab is [t(cl), t(cu)], and for v < 0 it is
   [t(cu), t(cl)]. The choice of enter_a and exit_a in either case gives an
   interval that contains the exact slab. An unbounded axis gives
   [-inf, +inf], which contains any slab.
6. max and min are monotonic. If the parent interval contains the exact parent
   interval, the clipped interval contains the exact clipped interval. The first
   node starts from [+0, t_max], which is exact, so by induction every interval
   carried by the unit contains the exact one.
7. A child hit by the exact test has a non-empty exact interval E <= X. Then
   enter <= E <= X <= exit, and the unit reports the child hit.

The exact double-precision traversal in the testbench checks the same property
on random scenes: no leaf hit by the exact test may be missing from a ray's
candidates.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 10 14 16

   * - Use
     - Macro
     - Size (um)
     - Count
     - Wrapper
     - Power at 900 MHz
   * - ray origin, inverse direction, t_max, flags
     - ``fakeregfile_32x46`` (1R1W)
     - 6.08 x 16.8
     - 5 per partition
     - ``rtu_ray_ram``
     - 0.6 mW
   * - ray stack, one 256-bit entry as four 64-bit words
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - 4 per partition
     - ``rtu_stack_ram``
     - 1.2 mW
   * - node data, one node per word
     - ``fakeram7_64x256`` (single port)
     - 33.25 x 46.8
     - 4 at the top
     - ``rtu_node_ram``
     - 3.0 mW
   * - node tags
     - ``fakeram7_64x28`` (single port)
     - 14.63 x 6.0
     - 4 at the top
     - ``rtu_tag_ram``
     - 0.5 mW

That is 36 macros in the partitions and 8 at the top, 44 in all. The ray RAMs
hold 230 bits per slot (origin, inverse direction, t_max and six flag bits with
``any_hit`` in the lowest). The ray tag, the current interval and the slot
state are kept in flops. The stack holds 32 slots of four entries, at word
address slot x 4 + entry position.

A 1R1W macro returns undefined data when it reads the word being written, and
the project's simulation model returns X in that case. A single-port macro
performs either a read or a write in a cycle. The kit ships no usable
simulation model for these macros, so the project keeps its own in
``tb/macros``. The kit's views are typical only, so SRAM timing carries a 10%
derate and every figure that rests on it is an estimate.

Floorplan
---------

Partition
~~~~~~~~~

The partition was first estimated at 125 x 89 um (section Sizes and margins).
Sized from its first synthesis, its die is 192.942 x 139.05 um with a core of
188.622 x 134.73 um (1.400:1), filled to 56% by the placed cells and the
register files. It routes on M1 to M6. Every pin is on the north edge:

* the shader-side group (``ray_write_*``, ``ray_slot_free``, ``hit_write_*``,
  ``hit_credit``, ``leaf_*``, ``root_index``) at the west end,
* the cache-side group (``node_req_*``, ``node_*``) at the east end,
* clock, reset and scan between the two groups.

The nine macros are placed along the south edge in mirrored pairs that share a
pin channel, the ray RAMs under the setup stage and the stack RAMs under the
stack control. The child-test lanes fill the centre, and the port registers are
placed under the pins.

Top
~~~

The top is 398.1 x 376.4 um. The partitions are placed in two rows with their
pin edges toward a central strip of 96 um (section Strip height gives why the
planned 70 um was raised).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Instance
     - Position
     - Orientation
   * - ``u_partition_0``
     - lower left
     - R0
   * - ``u_partition_1``
     - lower right
     - MY
   * - ``u_partition_2``
     - upper left
     - MX
   * - ``u_partition_3``
     - upper right
     - R180

The mirroring brings every cache-side pin group to the die's vertical centre
line. The crossbar and the four data banks are placed there in one row across
the strip, with the banks mirrored in pairs so that their pins face the
crossbar. The tag RAMs stand in two columns 12 um beyond the outer banks, two
in each column with their pins toward the centre line. Dispatch, the configuration decoder
and result return occupy the west end of the strip, next to the shader-core
ports on the west edge. The miss unit, the clock-domain crossings and the fill
manager occupy the east end, next to the AXI ports on the east edge. The
vertical gap between the two partitions of a row is a routing channel of at
most 12 um. The strip is placement area for the top's own logic and macros.
The top routes signals on M1 to M7, with M7 free over the partitions.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Clock
     - Function
     - Period (functional)
     - Period (scan shift)
   * - ``core_clk``
     - everything except the fill manager
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``fabric_clk``
     - fill manager and its FIFO halves
     - 1.250 ns (800 MHz), asynchronous to ``core_clk``
     - 10 ns

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. Hold is
also closed at the fast corner.

``core_clk`` enters on the west edge and runs along the strip to the four
partition clock pins, the banks and the top's registers. Each partition builds
its own tree from its clock pin at the middle of its north edge, and the top
balances each partition's clock pin against the insertion delay in the
partition's timing view. ``fabric_clk`` enters on the east edge and clocks only
the fill manager and the fabric halves of the two FIFOs.

The partition's tree is built from its pin with clock wires estimated on M5.
The tree builder hangs each register file behind a private chain of delay
buffers that brings it to the registers' latency. The files are moved to the
head of those chains after the tree, because they need 50 ps of hold on their
inputs and read with 218 ps of clock-to-output, so an early clock helps both.
Hold is then repaired by the flow's resizer and, where it stops with setup
slack to spare, by the project's own pass, which buffers each endpoint left.
The insertion delay and skew of each level are reported by ``make
clock-report``.

Clock gating uses ``rtu_clock_gate`` around the kit's integrated clock gate for
wide register groups: pipeline stage data, per-slot arrays and cache-side
buffers. The wrapper ORs the domain's reset into the enable, so that a
synchronous reset reaches gated registers, and passes ``scan_en`` to the gate's
test enable.

The only paths between the clock domains are the two ``rtu_async_fifo``
(Gray-coded pointers, each bit synchronised by two flops in ``rtu_sync``) and
the reset handshake signals, which pass through ``rtu_sync`` as well.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the
pins. Each is sampled by two flops in its own domain (``rtu_reset_sync``) and
is then used as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The top's logic uses the synchronised reset directly, and
each partition registers it once more at its input. Every flop that holds
control state has a synchronous reset, and wide datapath registers have none.

A reset of both domains returns the unit to its state after power-up, with the
tag sweep run. A reset of one domain alone does the following.

Core reset alone
   Every ray, update and record in the core domain is lost. The fabric side
   stops issuing reads, completes an address handshake that is already
   presented, accepts and drops every outstanding beat, and then reports idle.
   The tag sweep runs, and ``ray_ready`` and ``hit_ready`` stay low until it has
   finished and the reset handshake has closed.

Fabric reset alone
   Every AXI transaction in flight is lost. The core-side ports keep running.
   Rays whose nodes hit in the cache go on, and misses wait in their MSHRs.
   Once the fabric side is out of reset and the handshake has closed, the core
   side reissues the reads of the MSHRs that have not received their data.
   Partly received nodes are discarded, and an MSHR that has its data goes on
   with its replay without a new read.

The pointers of each FIFO half in the domain under reset are held until the
other domain acknowledges that it has stopped using both FIFOs. Then both
sides clear their pointers before either restarts. An asynchronous pointer
cleared early would read as full or non-empty on the other side. No port
accepts a transfer while the logic behind it is in reset. After a core reset
the ray and hit ports also wait for the tag sweep and for the reset handshake
to close. During a fabric reset alone they keep running, and no read is issued
until the round has closed.

Reset handshake
~~~~~~~~~~~~~~~

The miss unit (core clock) and the fill manager (fabric clock) each hold a
two-bit phase in their own ``rtu_reset_handshake`` and read the other side's
phase through ``rtu_sync``. The phase is Gray coded, so a step in normal
operation changes one bit. The core side leads each round and the fabric side
follows it. In a round that no reset interrupts, the fabric side is at most one
phase behind and each side steps only on a phase that the other side still
holds, so the exchange needs no bound on the ratio of the two clocks, however
many of the other side's phases fall between two samples. After a fabric reset
that lands in an open round, the fabric side can step on phases of that round
still held in its synchroniser, which the core side has already left, so one
further round can follow with no reset in it. A read issued in that round has
its beats accepted and dropped, and is issued again when the next round closes.

.. list-table::
   :header-rows: 1
   :widths: 10 8 41 41

   * - Phase
     - Code
     - Core side (leader)
     - Fabric side (follower)
   * - RUN
     - 00
     - Uses both FIFOs. Steps to STOP on the fabric side's STOP or CLEAR.
     - Uses both FIFOs while it sees RUN. Steps to STOP on any other phase.
   * - STOP
     - 01
     - Stopped, pointers held. On the fabric side's STOP it clears its
       pointers and steps to CLEAR.
     - Stopped. Issues no read and accepts and drops every outstanding beat.
       Clears its pointers while it sees the core side out of RUN. Steps to
       CLEAR on the core side's CLEAR once both remote pointers read zero and
       no read is outstanding.
   * - CLEAR
     - 11
     - Pointers held at zero. Steps to GO on the fabric side's CLEAR once both
       remote pointers read zero.
     - Steps to GO on GO, and back to STOP on STOP.
   * - GO
     - 10
     - Steps to RUN on the fabric side's GO, and back to CLEAR on its STOP.
     - Steps to RUN on RUN, and back to CLEAR on STOP or CLEAR.

A reset of either side puts its phase in STOP from any phase and holds it
there while the reset lasts. A fabric reset alone shows STOP to the core side,
which starts a round. A core reset alone shows STOP to the fabric side, which
stops issuing, drains its outstanding reads and follows. A reset that lands in
an open round returns its own side to STOP, and the round goes on from there.
Note that the fabric side leaves STOP only on the core side's CLEAR, because a
GO seen just after its own reset may belong to the round before. The core side
goes back from GO to CLEAR when it sees STOP, which lets a fabric side reset
late in a round see CLEAR again. While the core phase is not RUN, every MSHR
without its data is marked as not issued, so those reads are sent again once
the round closes.

A round takes six crossings of a phase, three into each clock domain, each two
or three cycles of the receiving clock plus the cycle in which the phase
register steps. After a core reset alone the fabric side also waits for the
beats of every outstanding read before it steps to CLEAR.

The Murphi model of the handshake (``make model``) follows the RTL cycle by
cycle: the phase and pointers of each side, two synchroniser flops per bit with
each changed bit taken either at the receiving clock's next edge or the one
after, both reset pins asserted and released at any time with up to two resets
in a run, and any interleaving of the two clocks. It checks that no FIFO entry
is read that was never written, that no two copies of one read are in flight,
that no read is lost once both sides are out of reset and in RUN, and that
every round closes. It does not check that a read is issued only once between
resets, which the further round after a fabric reset breaks. It models one MSHR
and FIFOs two entries deep, which already puts a stale read and its reissue in
the FIFOs together. Assembly of the two beats and ID reuse are in the fill
protocol model.

Minimum length and first transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 13 13 58

   * - Reset
     - Minimum length (``core_clk`` cycles)
     - Minimum length (``fabric_clk`` cycles)
     - First accepted transfer after release
   * - ``core_rst_n`` alone
     - 4
     - 0
     - ray and hit ports: the first cycle with ``ray_ready`` and
       ``hit_ready`` high, more than 67 core cycles after release and after
       the reset handshake has closed, which waits for the last beat of every
       read outstanding at the reset
   * - ``fabric_rst_n`` alone
     - 0
     - 4
     - AXI read address: the first cycle with ``axi_arvalid`` high, once the
       reset handshake has closed and an MSHR without its data waits for
       its read. After a reset that lands outside an open round, no
       earlier than 7 fabric cycles plus 4 core cycles after release.
       After a reset that lands in an open round, as the fabric side
       steps to CLEAR, the further round raised it earlier in
       simulation: 10.1 to 11.1 ns after release with ``fabric_clk`` at
       1250 ps and ``core_clk`` at 1111 ps (13.19 ns by the first
       bound), and 8.2 ns with ``fabric_clk`` at 700 ps (9.34 ns). That
       read's beats are dropped and it is issued again.
   * - both together
     - 4
     - 4
     - ray and hit ports: the first cycle with ``ray_ready`` and
       ``hit_ready`` high, more than 67 core cycles after release and after
       the reset handshake has closed

A reset pin must be held low for at least the length in its row, counted in
cycles of each clock. A reset of one domain alone needs no cycles of the other
clock, because the other side joins the reset handshake after the reset has
ended. The reset tests of the testbench run at these lengths. A simulator never
misses a synchroniser edge, so every second pulse at the minimum in those tests
is one cycle shorter, which gives the internal reset of a pulse at the minimum
whose first edge is missed. The figures follow from the RTL:

* An assertion at a pin can miss the first edge of its synchroniser, so a low
  pulse that spans k rising edges gives at least k - 1 cycles of internal
  reset. The synchroniser adds two cycles of its own clock before the reset
  takes effect and two after release.
* Four cycles of the pin's clock span at least four rising edges. When the
  synchroniser misses the first, the port registers still take the reset at
  the fourth edge, so every port is low at the first edge after release, and
  every control flop, which has a synchronous reset, sees at least three
  cycles of it. After a three-cycle pulse whose first edge is missed, a ready
  or valid from before the reset could still be seen at that edge.
* Each partition acts one core cycle later than the top because of its
  registered reset.
* A gated register group sees its first reset edge in the same cycle as an
  ungated one, because the reset enters the clock gate's enable through the
  gate's latch in the preceding low phase.
* The reset handshake crosses twice, through two flops of the other clock and
  back through two flops of the own clock. After a core reset alone it also
  waits for the beats of every outstanding read, which depends on the AXI
  slave's latency.
* A reset holds its side's handshake phase in STOP, and the phase stays there
  after release until the other side answers, so a round runs in full after a
  reset of any length.
* The tag sweep takes 64 core cycles after the top's reset ends, and
  ``ray_ready`` and ``hit_ready`` are registered, which adds one cycle.
  ``cache_busy`` is registered as well, so with the synchroniser the first
  cycle with ``ray_ready`` high begins at the 68th ``core_clk`` edge after
  release at the earliest.
* After a fabric reset alone that lands outside an open round, the fabric side
  steps to CLEAR at the third ``fabric_clk`` edge after release at the
  earliest, at least 2 fabric cycles after it, and only once it sees the core
  side in CLEAR. The core side's GO, the fabric side's GO and the core side's
  RUN each follow one crossing later, at least 2 cycles of the receiving clock
  each, and ``axi_arvalid`` rises at least 3 fabric cycles after the core
  side's RUN. That gives 7 fabric cycles plus 4 core cycles.
* After a fabric reset alone, the first reissued read crosses the request FIFO
  (a Gray pointer through two fabric flops) before the fill manager registers
  ``axi_arvalid``.

DFT
---

The design is full scan. Each partition has four chains and the top has four of
its own, three on ``core_clk`` and one on ``fabric_clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Scan bits
     - Clock
     - Chains
   * - ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``
     - ``core_clk``
     - the four chains of partition p (p = 0 to 3)
   * - ``scan_in[18:16]``, ``scan_out[18:16]``
     - ``core_clk``
     - the top's core-domain chains
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``fabric_clk``
     - the top's fabric-domain chain

No chain mixes clocks. The first stage of every synchroniser is a plain flop
and is kept off the chains, so no chain ends on one. ``scan_en`` selects shift
and ``scan_mode`` selects test. Every clock gate takes ``scan_en`` as its test
enable. In ``scan_mode`` the synchronisers and reset synchronisers are bypassed.
In shift, every SRAM wrapper holds its enables low (read, write and chip
enable), so that shifting never writes a macro.

The scan ports stand in the RTL with their outputs tied low, and the chains are
stitched in the flow, so the partition's abstract and its RTL have the same
ports. Shift runs at 10 ns on both clocks. At about 7,500 flops per partition a
partition chain holds about 1,900 flops (estimate).

Power grid and IR drop
----------------------

The supply nets are VDD and VSS, with no power gating.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Grid
   * - partition
     - M1 and M2 rails, M5 and M6 straps, with the straps closer together over
       the lanes, where the virus load concentrates. The power pins are the M6
       straps.
   * - top
     - M7 straps over the whole unit joined to the partitions' M6 straps, M8
       and M9 straps, and bumps on M9.

The bumps form an array of 50 um pitch over the whole unit, with VDD and VSS
alternating in a checkerboard, so the nearest bumps of one rail are 70.7 um
apart. Each bump is modelled as its pad's footprint on the M9 straps under it.

The static IR drop limit is 3% per rail at 1.25 times the power of the virus
run. The drops of the two levels add, so the limit is shared between them. The
top carries the spreading from the bumps and gets the larger share.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Share at 1.25 x virus power
     - Limit at the virus run's own power
   * - partition (from its pins)
     - 0.5%
     - 0.4%
   * - top (from the bumps)
     - 2.5%
     - 2.0%

Sign-off uses the virus run (``jodhpur_rtu_tb +test=virus``) as its power
workload, and static drop scales with current, so the limits are checked at
that run's own power as the last column gives. The virus run keeps every lane,
bank and crossbar port switching in every cycle. It is built from cached nodes
whose four children are all internal, all hit, and link back to cached nodes,
so no leaf record is produced and the leaf port does not throttle it. Its rays
never finish on their own and are ended by hit updates with terminate after
the power window. The run fails if it falls below 3.96 nodes per cycle in that
window. The workload run's power is reported for information only.

SRAM power for IR analysis is the per-macro figure in section Memories, which
gives 7.8 mW per partition, 14 mW at the top and 45.2 mW for the unit.

Sizes and margins
-----------------

Partition outline
~~~~~~~~~~~~~~~~~

The 26,000 cells are as placed, so the clock tree and repair buffers are
already counted.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area (um2)
   * - scan flops (``SDFHx1``, 1.35 x 0.27 um)
     - 7,500
     - 2,734
   * - other cells, at an average of 0.10 um2
     - 18,500
     - 1,850
   * - ``fakeregfile_32x46``
     - 5
     - 511
   * - ``fakeregfile_128x64``
     - 4
     - 1,124
   * - total
     -
     - 6,218

At 56% utilization the core area is 11,104 um2, which at 1.4:1 gives 124.7 x
89.1 um, rounded to 125 x 89 um. The outline is derived again from the cell
area of the first synthesis with no further allowance.

The first synthesis is far larger than this estimate. With four lanes it has
12,895 flops and about 85,000 cells without buffers and ties. The flops are
mostly per-slot state held in flops by the plan (current intervals, 2,048 bits;
pending requests, 1,152 bits; the eight-entry node input buffer, about 2,100
bits) and the stage registers of setup and lanes. The combinational cells are
mostly the datapath: node setup has three exact 24 x 24 products with outward
rounding (about 3,700 cells each), and each lane has two code multiplies and
two additions with directed rounding. Placed at 56% of a 1.40:1 core, the
partition needs 12,578 um2 of cells and 1,634 um2 of macros, which gives a
core of 188.6 x 134.7 um and a die of 192.9 x 139.1 um. Two lanes would halve
the node rate, which the 3.96 nodes-per-cycle goal does not allow, so LANES
stays at 4 and the planned size is corrected instead.

Macro row
~~~~~~~~~

The four stack RAMs are 4 x 8.36 = 33.4 um wide and the five ray RAMs 5 x 6.08
= 30.4 um, 63.8 um of macro in all. Every pin of these macros is on one side
edge (on M4), so the macros are paired with their pin edges facing a shared
channel. Two pairs of stack RAMs, two pairs of ray RAMs and one single ray RAM
make five pin channels. With the channels and halos the row is about 95 um
(estimate), which fits the 125 um south edge. A column of five ray RAMs would
be 84 um tall before halos and would not fit the 89 um height.

Top outline
~~~~~~~~~~~

Across, the outline holds two partitions and one channel (2 x 125 + 12 = 262
um), and in height two partitions and the strip (2 x 89 + 70 = 248 um). The
planned 280 x 256 um leaves 18 um across and 8 um in height at the edges. The
outline follows the partition's and is derived again with it. With the
partition of the first synthesis and the 96 um strip the top is 398.1 x 376.4
um, with 10.0 um channels and a 96.1 um strip.

Strip height
~~~~~~~~~~~~

The four data banks form one row of 4 x 33.25 = 133 um. Each bank is 46.8 um
tall and blocks M1 to M4. M5 and M7 run north to south and M8 carries power,
so over a bank only M6 carries signals east to west: 46.8 / 0.064 = 731 tracks. The nets that must
pass an inner bank are about 930 (estimate):

* 256 read data bits of the outer bank toward the crossbar,
* 256 fill data bits from the fill manager at the east end,
* about 420 bits of the shader-side buses to partitions 1 and 3 (ray write
  bus with valids and slot credits, hit-update bus with valids and credits,
  the merged leaf bus with credits, and the root index).

A strip of height H offers H / 0.064 M6 tracks and (H - 46.8) / 0.048 M4 tracks
past a bank. At 70 um that is 1,094 + 483 = 1,577 tracks, which the 930 nets
use to about 59% before power straps. A strip of the bank's own height could
not carry them, and at 56 um the same nets would use about 87% of 1,067
tracks.

Global routing of the placed top showed the estimate to be short. Every bank
feeds all four partitions, so about 1,024 read-data and crossbar nets cross
the centre line wherever the crossbar stands, and with the fill data, the
shader-side buses, the tag data and the requests about 2,000 nets cross the
bank row at each inner bank. With three rip-up iterations the overflow was
101,718 at 70 um (run top-place-2), 3,094 at 90 um with the tags moved out of
the bank row (top-place-4) and 679 at 96 um (top-place-5), where thirty
iterations cleared it on every layer. At 100 um fifteen iterations left as much
as at 96 um (top-place-6). The strip is therefore 96 um.

Along the row, the crossbar stands in a 36 um gap between the inner banks, and
16 um channels separate the inner from the outer banks. With a 20 um gap and
12 um channels those were the hottest edges of the global route; the detailed
route left 4,485 of its 4,623 violations there (run top-route-5), and the route
of the nets that the repair at global route added overflowed (run top-route-6).

Slots per partition
~~~~~~~~~~~~~~~~~~~

To keep one node per cycle, a partition needs at least as many rays in flight
as the round trip is long, about 16 cycles (section Round trip). The 32 slots
give twice that, which covers bank-conflict retries, replays after a miss,
record-queue stalls and the wait of a pending request for its turn. 32 is also
the depth of the ray RAM macro, one word per slot.

Credit depths
~~~~~~~~~~~~~

Every signal that crosses the partition boundary is registered on both sides.
A credited link sustains one transfer per cycle when its depth is at least the
length of its credit loop.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Link
     - Depth
     - Credit loop
   * - node input buffer (top to partition)
     - 8
     - 8 cycles: 4 cycles from grant to the word at the partition input, 1
       cycle to leave the buffer, 3 cycles for the credit through the
       partition's output register, the top's register and the counter
   * - request queue (partition to top)
     - 6
     - 5 cycles: the send, the partition's output register, the queue's head
       register, where the request can be granted, and the credit back through
       a register on each side
   * - leaf queue (partition to top)
     - 4
     - 5 cycles, the same structure as the request queue, so a partition alone
       sends at most four records in five cycles
   * - hit-update buffer (top to partition)
     - 2
     - 5 cycles, the same structure, with the write into the ray RAM in place
       of the queue pop (4 cycles for an update dropped for its tag, which
       frees its entry on arrival)
   * - ray slots (dispatch to partition)
     - 32
     - one credit per slot, returned when the done record leaves the
       partition

The hit-update buffer is shorter than its loop. A stream of updates to one
partition is taken at two updates every five cycles (two every four when they
are dropped for their tag), which is accepted because every update follows a
primitive test in the shader core.

Port budgets
~~~~~~~~~~~~

The external share of the period at each top port is fixed by the
specification's targets. The rest is the block's own.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Clock period
     - External share
     - External (ps)
     - Internal (ps)
   * - ray input
     - 1,111 ps
     - 45%
     - 500
     - 611
   * - hit update
     - 1,111 ps
     - 50%
     - 556
     - 556
   * - leaf output
     - 1,111 ps
     - 40%
     - 444
     - 667
   * - AXI read
     - 1,250 ps
     - 35%
     - 438
     - 812

A path from an input port to an output port in one cycle would have only the
period left over after both external shares (111 ps at the ray port), so every
top output, the readies included, is driven from a flop and every input goes to
a flop with little logic in front of it.

Inside the unit, every partition port is registered on both sides. The top's
side of such a path holds the long wires, up to about 250 um for the buses
from the west end of the strip to partitions 1 and 3, while the partition's
side is a short path from the pin to a register placed under it. The
partition's own constraints therefore give 60% of the period (667 ps) to the
top's side and 40% (444 ps) to the partition.

Verification
------------

Testbench
~~~~~~~~~

The top testbench ``jodhpur_rtu_tb`` drives and reads the unit's ports only.
Every record is checked against the reference model, ray by ray in order, and
every ray that completes is checked against the exact double-precision
traversal. Sign-off runs the testbench once for each plusargs entry of the
bench in ``designs/jodhpur_rtu.json``. Those twelve entries are the most that
the sign-off command accepts, so a later case is added to the run whose
settings it shares and keeps a test name of its own for running it alone
(``tied_rounding``, ``t_max_limits`` and ``slot_reset``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Cases
   * - ``directed``
     - hand-built scenes for hit order, pushes and pops, stack overflow, the
       child base wrap and outward rounding (``tied_rounding`` among them),
       stack rays in slot 27, the loop figure of a lone ray, and random scenes
       with odd inputs
   * - ``random``, seeds 1 and 2
     - random scenes with shader updates and out-of-order reads, with leaf
       backpressure on seed 2
   * - ``memory``
     - more distinct misses than MSHRs from every partition, out-of-order,
       interleaved and failed reads, and a slow address channel
   * - ``reset``
     - each reset alone and both together in mid-traffic, a fabric reset
       during a replay, and a core reset with every slot busy
       (``slot_reset``)
   * - ``reset_sweep``
     - a reset in each cycle of each crossing, and one domain's reset in each
       cycle of the other's handshake
   * - ``config``
     - configuration barriers in traffic, packets back to back, and
       invalidation of changed nodes
   * - ``overflow``
     - deep scenes that overflow the stack
   * - ``backpressure``
     - leaf port stalls on scenes with many leaves
   * - ``hit_race``
     - late updates against slot reuse, an update in each cycle of the node
       loop, any_hit rays in all 128 slots that must run until their own
       update, t_max at the ends of the FP32 range (``t_max_limits``), the write
       port race, and random updates
   * - ``workload``, ``virus``
     - the throughput figures and the virus run's power window

In the core reset with every slot busy, all 128 slots hold rays on a scene in
which every child is internal and hit, so every ray has a node in flight and
has overflowed its stack when the reset is asserted. After the reset, rays
that circle one node take slots 0 to 23 of each partition, and a ray that
pushes and pops takes slot 24 of each. That ray must give the records of a
fresh dispatch (*Jodhpur-RTU Interface*, section Dispatch).

Mutants answered by proof
~~~~~~~~~~~~~~~~~~~~~~~~~

Five mutants of the partition's own draw (``signoff run
signoff/rtu_partition.toml --only mutants``) survive the testbench, and
sign-off's own proof leaves them undecided. ``make mutant-proofs`` answers them
with induction proofs in z3. Each mutant is a sed-made copy of one design file
that differs from it in the module name and in exactly one line. A miter in
``tests/equivalence`` runs the design and the copy side by side, and the solver
shows that a relation between the two copies holds in the all-zero start and
the cycle after (the base), and that it holds in the next cycle whenever it
holds in one (the step). Every query must be answered ``unsat``. A time-out, an
error, ``unknown`` or a missing answer fails the target. ``make
mutant-proofs-fault`` builds a wrong mutant of each kind, one that does change
an output, and the same proofs must then fail with ``sat``.

.. list-table::
   :header-rows: 1
   :widths: 10 44 22 24

   * - Survivor
     - Change
     - Answer
     - Target
   * - 14
     - ``rtu_ray_store.sv:48``, write enable of ``g_ram[2]`` without
       ``write_full``
     - proved (unsat, unsat)
     - ``mutant-proof-store``, ``mutant-proof-store-port``
   * - 99
     - ``rtu_clock_gate.sv:12``, ``reset_active`` of slot 24's interval gate
       stuck at 0
     - partial (unsat, unsat)
     - ``mutant-proof-slot-24``
   * - 101
     - ``rtu_ray_control.sv:805``, ``reset_active`` of slot 29's interval gate
       stuck at 0
     - partial (unsat, unsat)
     - ``mutant-proof-slot-29``
   * - 103
     - ``rtu_child_lane.sv:35``, ``valid_6`` of lane 3 held at 1 out of reset
     - partial (64 unsat)
     - ``mutant-proof-lane``, ``mutant-proof-control-same``
   * - 109
     - ``rtu_ray_control.sv:284``, stage 2 loaded on every advancing cycle
       instead of only behind ``valid[1]``
     - partial (unsat, unsat)
     - ``mutant-proof-stage-2``

Survivor 14 enables the third ray RAM on updates as well as on dispatches. An
update writes t_max alone, so the RAM's write mask is zero and its word is left
as it was. The ray store miter shows that the read outputs of the two stores
are equal for every input except an update written to the slot that is read in
the same cycle, from zero registers and any RAM contents that are equal in both
copies. The store port check shows, for one cycle from any state and with any
input, that ray control never makes that write, because an update to the slot
being read waits a cycle. The mutant therefore changes no output in either
mode.

Survivors 99 and 101 remove the reset term from the clock gate of slot 24's and
slot 29's next-request and interval registers, which have no reset of their
own. The copy cuts ``reset_active`` at the gate's port, which is the same logic
as cutting it inside the gate, because the gate uses it only in that OR. After
a dispatch the slot's first request takes the root index and its first node
starts from [+0, t_max]. The pipeline thus writes the registers before they are
read. The control miter runs ray control, the stack and the hit sort
(``rtu_control_block.sv``) in both copies. It compares every output of the
block, the stage registers while they hold a valid node, the slot registers
while the slot has a request or a node in flight, and the record queue entries
while they are queued. The answer is partial, because the proof holds only in
functional mode (``scan_en`` low, as sign-off holds it for mutants), from the
all-zero start, and for node words that answer an open request within the node
credits (Jodhpur-RTU Interface, section Partition ports). A node word for a
slot without an open request would read the slot's interval registers, which
the proof does not cover.

Survivor 109 loads the stage 2 registers on every advancing cycle. An extra
load happens only when stage 1 holds no node, which leaves ``valid[2]`` low,
and stage 3 loads only behind ``valid[2]``. The extra values are therefore
never passed on. The control miter shows this under the same conditions as for
survivors 99 and 101, and the answer is partial for the same reasons.

Survivor 103 holds lane 3's ``valid_6`` at 1 in every cycle out of reset. The
lane's stage 7 and output registers then load on every advancing cycle, and its
outputs change in cycles without a valid node, which ray control does not read.
The lane miter shows that the changed lane's outputs equal the original's on
every node that is valid in the original, for inputs that are equal on every
valid node. Its 64 queries are the base and the step, each split into 32 cases
on the valid bits, in which the solver can substitute the equal registers. The
copy changes the lane module, and the proof covers all four lanes changed, lane
3 among them. The control miter with both copies unchanged shows that the
block's outputs are equal whenever the lanes agree on those nodes. The answer
is partial under the same conditions as for survivors 99 and 101.

The control proofs treat the lanes as inputs, so they need two further proofs,
which every control survivor shares. The lane miter with both copies unchanged
shows that an unchanged lane gives equal outputs on every valid node when its
inputs differ outside them. The lane valid check (``rtu_lane_valid_check.sv``)
shows that a lane's valid bits follow ray control's stages 5 to 8 without a
memory error. The lane miter and the control miter thus refer to the same
nodes. The node setup, the ray store and the port registers are the same in
both copies and see equal inputs, which gives them equal outputs. That step of
the argument rests on the design's structure, not on the solver.

``make equivalence`` answers the stack top pointer mutant of an earlier draw in
the same way.

Three survivors of the same draw have no target. Survivor 27 holds
``update_full`` at 0, so a full update buffer no longer takes the write port
from a stream of dispatches. The update then writes in the first cycle without
a ray, which the interface's bound on the wait still allows: in the write port
race case of the ``hit_race`` run, ``hit_ready`` stayed low for at most 4 cycles
on the design and 5 on the mutant, against a limit of 35, and a copy that holds
updates for 40 idle cycles fails that case. Survivor 18 clears a sign term in
lane 1's exit comparison that matters only for a negative exit. Every interval
enters at +0 or above, so a child with a negative exit is never hit and its
exit is dropped. Survivor 24 changes the reset value of a stack entry's mask,
which is read only from an empty slot, whose pop fields ray control ignores.
For 18 and 24 a k-induction run in Yosys and a z3 induction on the stack miter
gave equivalence in a trial outside the repository; neither is part of ``make
mutant-proofs``, so both stand as survivors.

Mutants of the top's draw
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/jodhpur_rtu.toml --only mutants`` catches 29 of the 30
mutants drawn in all modules and 19 of the 20 in control logic, against bars
of 85% and 70%.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Survivor
     - Change
     - Answer
   * - 4
     - ``rtu_stack.sv:148``, bit 1 of the stack top pointer's reset and clear
       value in partition 2
     - ``make equivalence``, as above
   * - 95
     - ``rtu_ray_control.sv:805``, ``reset_active`` of slot 24's
       next-request and interval gate in partition 2 stuck at 0
     - the partition's survivor 99, ``mutant-proof-slot-24``

Survivor 95 is the partition's survivor 99 in one copy. In the functional
mode, and while the top sends node words only for open requests, no sequence
at the ports can catch it. The three registers behind the gate have no reset,
and the reset term only loads them from the apply registers while the reset is
asserted. They are written before they are read, as given above for survivor
99. In the ``slot_reset`` case, slot 24 of partition 2 holds different values
after the reset in the design and in the mutant, and the port traces of the
two (``+verbose``) are the same.

Mutant 18 inverts bit 1 of t_max in partition 3's hit update register. It
survived an earlier bench and is caught by the ``t_max_limits`` case of the
``hit_race`` run. Every enter that a child test compares with t_max is +0 or an
FP24 value, whose eight low FP32 fraction bits are zero, and t_max reaches a
record only through those compares. A change in the eight low bits of a
non-negative t_max keeps it on the same side of every such value, and a
negative t_max fails every child test either way, so no finite t_max can show
the mutant. The case sends 32'hff800002, a NaN that is read as +inf, and the
inverted bit turns it into -inf, which ends the ray.

RTL freeze
----------

The RTL is frozen at commit 6811a50. The
first full pass of both levels through routing and sign-off calls for no
further change: its misses are timing and layout misses, closed in the flow and
by ECO. From the freeze on, every change to ``rtl/`` states in its commit the
report, review finding or failing test that requires it.

Three changes have followed. The gate-level runs of the top's hand-off netlist
failed from one random start on a check in the ray control that no leaf credit
returns while every credit is home: that random start gave the partition's
reset register one low edge while the top's logic register stayed high, so the
check was armed with the top unreset. The check is now armed once the reset has
been low on two edges in a row. The change touches only the bench's checks,
which synthesis does not keep.

The second change brings the comment over the node cache's request queues in
line with the package (a head register and five entries). It changes no
logic.

The third change brings the comment over the reset handshake's phase steps in
line with the section Reset handshake: after a fabric reset in an open round,
the fabric side can step on phases of that round still held in its
synchroniser. It changes no logic.

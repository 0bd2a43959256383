Jodhpur-RTU Interface
=====================

The unit faces its shader core through three valid/ready channels on
``core_clk``: rays in, hit updates in and leaf records out. It reads nodes from
memory through an AXI4 read manager on ``fabric_clk``. This document gives
every port, every record and the outcome wherever two requests meet on one
address or resource. The arithmetic of a child test is defined in
*Jodhpur-RTU Specification*, section Reduced-precision arithmetic.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core-domain reset, active low, asynchronous at the pin
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 800 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     -
     - fabric-domain reset, active low, asynchronous at the pin
   * - ``ray_valid``
     - in
     - 1
     - core
     - a ray word or configuration packet is offered
   * - ``ray_ready``
     - out
     - 1
     - core
     - the unit can take a ray word (from a flop)
   * - ``ray_data``
     - in
     - 256
     - core
     - ray word or configuration packet
   * - ``hit_valid``
     - in
     - 1
     - core
     - a hit update is offered
   * - ``hit_ready``
     - out
     - 1
     - core
     - the unit can take a hit update (from a flop, set by buffer occupancy
       alone)
   * - ``hit_data``
     - in
     - 48
     - core
     - hit update
   * - ``leaf_valid``
     - out
     - 1
     - core
     - a leaf record is offered (from a flop)
   * - ``leaf_ready``
     - in
     - 1
     - core
     - the shader core takes the record
   * - ``leaf_data``
     - out
     - 96
     - core
     - leaf record (from a flop)
   * - ``axi_araddr``
     - out
     - 40
     - fabric
     - read address, node index x 32
   * - ``axi_arid``
     - out
     - 3
     - fabric
     - read ID, the MSHR number
   * - ``axi_arlen``
     - out
     - 8
     - fabric
     - 1 (two beats)
   * - ``axi_arsize``
     - out
     - 3
     - fabric
     - 4 (16 bytes a beat)
   * - ``axi_arburst``
     - out
     - 2
     - fabric
     - 1 (INCR)
   * - ``axi_arcache``
     - out
     - 4
     - fabric
     - 4'b0011 (normal, non-cacheable, bufferable)
   * - ``axi_arprot``
     - out
     - 3
     - fabric
     - 3'b000
   * - ``axi_arvalid``
     - out
     - 1
     - fabric
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - fabric
     - read address ready
   * - ``axi_rdata``
     - in
     - 128
     - fabric
     - read data beat
   * - ``axi_rid``
     - in
     - 3
     - fabric
     - ID of the beat
   * - ``axi_rresp``
     - in
     - 2
     - fabric
     - response of the beat
   * - ``axi_rlast``
     - in
     - 1
     - fabric
     - last beat of a read
   * - ``axi_rvalid``
     - in
     - 1
     - fabric
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - fabric
     - read data ready
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses the synchronisers
   * - ``scan_in``
     - in
     - 20
     -
     - chain inputs, [4p+3:4p] partition p, [18:16] top core chains, [19]
       top fabric chain
   * - ``scan_out``
     - out
     - 20
     -
     - chain outputs, split as ``scan_in``

Every top output is driven from a flop or a constant, and every top input goes
to flops with little logic in front. No path runs from an input to an output
within one cycle.

Transfers
---------

On each of the three core channels and on both AXI channels, a transfer takes
place at a rising edge of the channel's clock at which valid and ready are both
high. Once the sender asserts valid it holds valid and the data unchanged until
the transfer. Valid never waits for ready. A ready can rise and fall without a
transfer. The unit follows these rules on ``leaf_*``, ``axi_ar*`` and
``axi_rready``, and the shader core and the AXI slave must follow them on the
others. While ``core_rst_n`` is asserted, the shader core may drop valid on
``ray_*`` and ``hit_*`` without a transfer.

Ray word
--------

A ray word has kind 0.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - origin x
     - FP32
   * - [63:32]
     - origin y
     - FP32
   * - [95:64]
     - origin z
     - FP32
   * - [127:96]
     - inverse direction x
     - FP32, 1 / direction x
   * - [159:128]
     - inverse direction y
     - FP32
   * - [191:160]
     - inverse direction z
     - FP32
   * - [223:192]
     - t_max
     - FP32, end of the ray's interval
   * - [231:224]
     - tag
     - chosen by the shader core, returned in every record of the ray
   * - [232]
     - any_hit
     - 1: any accepted hit update for the ray terminates it
   * - [254:233]
     - reserved
     - ignored
   * - [255]
     - kind
     - 0 for a ray

A subnormal or -0 in the origin, inverse direction or t_max is read as +0. A
NaN t_max is read as +inf. An axis with an infinite or NaN origin or inverse
direction is unbounded, so every child on that axis passes its slab test.

Configuration packet
--------------------

A configuration packet travels on the ray channel with kind 1.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [34:0]
     - root
     - node index at which every later ray starts
   * - [35]
     - invalidate
     - 1: clear every tag of the node cache
   * - [254:36]
     - reserved
     - ignored
   * - [255]
     - kind
     - 1 for a configuration packet

A packet is a barrier. After it is accepted, ``ray_ready`` stays low until
every ray dispatched before it has finished (all 128 slots free) and the node
cache is idle (no sweep, no open MSHR, no fill or beat in flight). Then the root
register is written. With invalidate set, the tag sweep runs next with
``ray_ready`` and ``hit_ready`` low. The root register is 0 after reset until a
packet is applied, so software sends a packet before the first ray.

Hit update
----------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [0]
     - terminate
     - 1: finish the ray at its next node
   * - [32:1]
     - t_max
     - FP32, new end of the ray's interval
   * - [40:33]
     - tag
     - tag of the ray
   * - [45:41]
     - slot
     - slot within the partition
   * - [47:46]
     - partition
     - partition of the slot

The slot and partition fields are those of the ray's leaf records. An update
writes t_max as given, and the shader core sends only values that shrink the
interval. An update whose tag differs from the slot's tag is dropped. A ray is
terminated by an update that is not dropped and has terminate set, or by any
update that is not dropped when the ray's any_hit flag is set.

Leaf record
-----------

A record is a candidate (kind 0) or the done record of a ray (kind 1). Fields
that a kind does not use are zero.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - Bits
     - Field
     - Kind
     - Meaning
   * - [10:0]
     - nodes
     - done
     - node words received for the ray, saturating at 2047
   * - [12:11]
     - status
     - done
     - 0 complete, 1 stack overflow, 2 memory error (3 is not used)
   * - [44:13]
     - t_entry
     - candidate
     - FP32, entry distance of the leaf's clipped interval
   * - [79:45]
     - leaf index
     - candidate
     - child base + child number of the leaf child
   * - [87:80]
     - tag
     - both
     - the ray's tag
   * - [92:88]
     - slot
     - both
     - slot within the partition
   * - [94:93]
     - partition
     - both
     - partition of the slot
   * - [95]
     - kind
     - both
     - 0 candidate, 1 done

Ray processing
--------------

Dispatch
~~~~~~~~

Rays are dispatched in the order in which they are accepted. Dispatch picks, in
rotating order after the partition it used last, a partition for which it holds
a slot credit, and the partition places the ray in its lowest free slot when
the ray arrives. From reset, and until the first slot is freed, ray n (counting
rays only, from 0) goes to partition n mod 4, slot n div 4.

At dispatch the ray's current interval is [+0, t_max], its stack is empty, its
overflow flag is clear and its node count is 0. Its first request is the root
index of the last applied configuration packet. A slot is freed when the ray's
done record leaves the partition, and its credit reaches dispatch one cycle
later, so the slot that a ray takes need not be the one whose credit it used.

Node steps
~~~~~~~~~~

Every node word that arrives for the ray counts one visit, and then exactly one
of the following applies, the first in this order whose condition holds.

Memory error
   The word carries a read error. The ray finishes with a done record of
   status 2 and the node produces no candidate.

Terminated ray
   The node is discarded and the ray finishes with a done record of status 0,
   or 1 if its overflow flag is set.

Otherwise
   All four children are tested with the t_max that the node reads from the
   ray store. The children hit are ordered by (enter, child number), ascending.

   * Every leaf hit gives a candidate at once, in that order, with leaf index =
     child base + i and t_entry = its enter.
   * If there is an internal hit, the nearest continues. The ray's interval
     becomes its [enter, exit] and its next request child base + i. The other
     internal hits, if any, form one stack entry (child base, the siblings in
     order, and a mask with one bit per sibling), which is pushed. A push onto
     four entries drops the oldest and sets the overflow flag.
   * If there is no internal hit, the ray pops. With its stack empty it
     finishes with a done record of status 0, or 1 if the overflow flag is
     set. Otherwise the first remaining sibling k of the top entry is taken.
     The ray's interval becomes that sibling's interval, its next request the
     entry's child base + the sibling's child number, and mask bit k is
     cleared. An entry whose mask becomes empty is removed.

The records of one node are queued together, candidates first and then the
done record if the ray finished. The records of one ray reach the leaf port in
the order produced, and a ray produces no record after its done record.

A node uses the t_max read in its cycle 0. Later updates are seen by later
nodes. Which node of a ray first sees an update, and so how many nodes a ray
visits after an update is accepted at the hit port, is not fixed.

Node memory
-----------

A node is 256 bits, 32 bytes at byte address index x 32. Byte k of the node
holds node bits [8k+7:8k].

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - [31:0], [63:32], [95:64]
     - base x, y, z
     - FP32
   * - [103:96], [111:104], [119:112]
     - exponent x, y, z
     - plane spacing on the axis is 2^(exponent - 127)
   * - [138:120]
     - child 0
     - child field
   * - [157:139]
     - child 1
     - child field
   * - [176:158]
     - child 2
     - child field
   * - [195:177]
     - child 3
     - child field
   * - [230:196]
     - child base
     - child i is at index child base + i, modulo 2^35
   * - [255:231]
     - reserved
     - ignored

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Child bits
     - Field
     - Meaning
   * - [1:0]
     - axis
     - 0 x, 1 y, 2 z, 3 empty (never hit)
   * - [9:2]
     - lower code
     - lower plane at base + code x 2^(exponent - 127) on the axis
   * - [17:10]
     - upper code
     - upper plane, same rule
   * - [18]
     - leaf
     - 1: the child is a leaf, returned as a candidate and never fetched

A node index maps onto the cache as bank = index[1:0], set = index[7:2] and
tag = index[34:8]. The memory that holds the hierarchy must not change while
rays run. After it changes, a configuration packet with invalidate set must
precede the next ray.

AXI read
--------

Each node is fetched by one read of two 16-byte beats. Beat 0 carries node
bits [127:0] and beat 1 bits [255:128], with ``axi_rdata[8k+7:8k]`` holding byte
k of the beat. The address is 32-byte aligned, so a read never crosses a 4 KB
boundary.

* ``axi_arid`` is the MSHR number. The unit has at most one read outstanding
  per ID, so at most eight in all.
* Reads of different IDs may complete in any order, and their beats may
  interleave.
* Each read must return exactly two beats with the ID of the read, with
  ``axi_rlast`` on the second.
* ``axi_rresp`` other than OKAY (2'b00) on either beat makes the read an error.
  EXOKAY counts as an error, since the unit never issues an exclusive read.
* ``axi_rready`` can be low in any cycle.

Internal records
----------------

These records are not seen at the top ports. They are given here because the
memory wrappers and the partition boundary are checked against them.

Tag word (28 bits, one per set in each tag RAM):

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - [26:0]
     - tag
     - index[34:8] of the node in the set
   * - [27]
     - valid
     - 1: the set holds that node, cleared by the sweep

Stack entry (256 bits, one per entry, stored as four 64-bit words side by side
with word j holding bits [64j+63:64j]):

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - [34:0]
     - child base
     - child base of the node that pushed the entry
   * - [100:35]
     - sibling 0
     - sibling field, nearest pushed sibling
   * - [166:101]
     - sibling 1
     - sibling field
   * - [232:167]
     - sibling 2
     - sibling field, farthest
   * - [255:233]
     - zero
     -

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Sibling bits
     - Field
     - Meaning
   * - [1:0]
     - child number
     - i of the sibling, its index is child base + i
   * - [33:2]
     - t_enter
     - FP32, enter of its clipped interval
   * - [65:34]
     - t_exit
     - FP32, exit of its clipped interval

The remaining-sibling mask (3 bits per entry, bit k set while sibling k
remains), the stack pointer and the entry count of each slot are in flops. An
entry is written once, at its push, and sibling fields beyond the mask's count
hold no meaning.

Partition ports
---------------

Every input and output of ``rtu_partition`` is registered inside the
partition. A valid is sent only with a credit in hand, and both sides start
with the credits below after reset.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 65

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset synchroniser
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied low in the RTL
   * - ``root_index``
     - in
     - 35
     - root register, static while rays run
   * - ``ray_write_valid``
     - in
     - 1
     - a ray word for this partition on the shared ray-write bus
   * - ``ray_write_data``
     - in
     - 233
     - ray word bits [232:0]
   * - ``ray_slot_free``
     - out
     - 1
     - one pulse per freed slot (32 credits after reset)
   * - ``hit_write_valid``
     - in
     - 1
     - an update for this partition on the shared hit-update bus
   * - ``hit_write_data``
     - in
     - 46
     - hit update bits [45:0]
   * - ``hit_credit``
     - out
     - 1
     - one pulse per update buffer entry freed (2 credits after reset)
   * - ``leaf_valid``
     - out
     - 1
     - a record for the top's leaf queue
   * - ``leaf_data``
     - out
     - 96
     - record with partition field [94:93] zero (the top fills it)
   * - ``leaf_credit``
     - in
     - 1
     - one pulse per entry freed in the top's leaf queue for this partition
       (4 credits after reset)
   * - ``node_req_valid``
     - out
     - 1
     - a node request
   * - ``node_req_slot``
     - out
     - 5
     - slot of the request
   * - ``node_req_index``
     - out
     - 35
     - node index
   * - ``node_req_credit``
     - in
     - 1
     - one pulse per entry freed in the top's request queue (6 credits after
       reset)
   * - ``node_valid``
     - in
     - 1
     - a node word for a slot
   * - ``node_slot``
     - in
     - 5
     - slot of the word
   * - ``node_error``
     - in
     - 1
     - read error, the ray finishes and the word is ignored
   * - ``node_word``
     - in
     - 256
     - node word
   * - ``node_credit``
     - out
     - 1
     - one pulse per node input buffer entry freed (8 credits after reset)

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Several partitions request one index in one cycle
     - One bank read is made and the word goes to every requester that holds
       an input-buffer credit. A requester without a credit is not served in
       that cycle and retries.
   * - Requests for different indices in one bank in one cycle
     - One is served per cycle under rotating priority among the partitions.
       The order is free, and no partition is passed over indefinitely.
   * - A fill write and a lookup on one bank in one cycle
     - The bank performs one of them, and the other waits. The order is free.
   * - A lookup of the index being filled
     - The requester receives the filled node. Whether it comes from the bank,
       from the fill's replay or from a second read of the index is free.
   * - A miss on an index whose read is open
     - The request joins that MSHR and is replayed with the others when the
       node arrives.
   * - A miss while every MSHR is busy
     - The request waits at the head of its partition's request queue, and
       only that queue stalls.
   * - A later fill to a set whose replay has not finished
     - The later fill waits until the replay has finished.
   * - Hit update and dispatch on the ray RAM write port of one partition
     - Dispatch writes first. While the partition's update buffer is full the
       update writes first, except when a ray already waits in the partition's
       skid register: that ray writes, and the update writes in the first cycle
       with no ray waiting. A ray waits there only while rays arrive back to
       back, so the delay is bounded by the partition's free slots, and
       ``hit_ready`` stays low meanwhile.
   * - Hit update and dispatch to the same slot
     - The dispatch drops every buffered update for the slot. A dispatch always
       writes the whole ray word, so an update written before it has no effect
       on the new ray.
   * - Late update for a finished ray against the reuse of its slot and tag
     - An update accepted at the hit port no later than the cycle in which a
       ray is accepted at the ray port never changes that ray. The shader core
       reuses a tag only after every update for it has been accepted.
   * - Update for a slot with no ray
     - No effect on any later ray.
   * - Update and node read of one slot in one cycle
     - The update waits one cycle, so the node uses the t_max it read and the
       ray's next node uses the updated one. An old t_max is conservative: it
       can only keep a child that the new one would cull.
   * - Two updates for one slot
     - Applied in the order accepted at the hit port.
   * - Stack read and push of one slot
     - Cannot meet. A slot has one node in the pipeline, and a node pushes or
       pops, never both.
   * - Configuration packet against rays, updates and fills in flight
     - Rays accepted before the packet use the old root and finish first. Rays
       accepted after it use the new root and, with invalidate set, see an
       empty cache. Hit updates are accepted during the barrier. Every open
       read completes before the root register is written.
   * - Records of several partitions for the leaf port
     - Partitions 1 and 3 are merged under rotating priority next to them, then
       merged with 0 and 2 under rotating priority. The order between rays is
       free. The records of one ray keep their order, and the done record of a
       slot precedes every record of the next ray in that slot.
   * - AXI responses out of order, interleaved or in error
     - Each read is assembled from the beats of its own ID, in any order and
       interleaving. An error on either beat installs nothing, and every ray
       waiting on that node finishes with status 2. Reads of other IDs are not
       affected. A later request for the same index misses and reads again.

Resets and transfers
--------------------

The minimum reset lengths and the cycle of the first accepted transfer after
each reset are given in *Jodhpur-RTU Specification*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Transfer on a core port while ``core_rst_n`` is asserted
     - A transfer completed before the synchronised reset reaches the port's
       register is accepted and then lost with the reset. ``ray_ready``,
       ``hit_ready`` and ``leaf_valid`` are low by the fifth rising edge of
       ``core_clk`` after ``core_rst_n`` falls. From then on ``ray_ready`` and
       ``hit_ready`` stay low until the unit can take its first transfer after
       reset, and ``leaf_valid`` is low until a new record is ready.
   * - Rays, updates and records in the unit at a core reset
     - All are lost, with no done record. The shader core treats every ray in
       flight as lost.
   * - AXI transfers during a core reset alone
     - The fill manager completes an address handshake already presented,
       issues no new read, and accepts and drops every beat of the reads
       outstanding.
   * - Transfer on the AXI port while ``fabric_rst_n`` is asserted
     - ``axi_arvalid`` and ``axi_rready`` are low by the fifth rising edge of
       ``fabric_clk`` after ``fabric_rst_n`` falls. Every read in flight is lost, and the slave
       must not return beats of a read issued before the reset.
   * - Core ports during a fabric reset alone
     - They keep running. Misses wait in their MSHRs, and the reads of MSHRs
       without their data are issued again after the reset.
   * - Reset during a transfer between the clocks
     - A request or beat inside a crossing FIFO is lost with the reset. The
       MSHR it belonged to is cleared by a core reset, or reissued after a
       fabric reset, so no node is installed from a partial or stale read.

Jodhpur-RTU Integration Notes
=============================

Jodhpur-RTU is delivered as one hardened block, ``jodhpur_rtu``, that contains
four copies of the hardened partition ``rtu_partition``. The chip places the
block eight times, one beside each shader core. The block is built in ASAP7,
routes signals on M1 to M7 and takes its supply from M9 bumps. These notes give
what the block expects from the chip at its ports and what is handed over.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - outline
     - 398.1 x 376.4 um
   * - signal layers
     - M1 to M7, with M7 free over the partitions
   * - supply
     - VDD and VSS, no power gating, bumps on M9
   * - macros
     - 44 SRAM macros inside the block
   * - shader-core ports and ``core_clk``
     - west edge
   * - AXI ports and ``fabric_clk``
     - east edge

The ports, the records and the ordering rules are given in *Jodhpur-RTU
Interface*. The sizes, budgets and reset figures are given in *Jodhpur-RTU
Specification*.

Clocks
------

``core_clk`` (900 MHz) and ``fabric_clk`` (800 MHz) are asynchronous to each
other, and the block has its own crossings between them. No phase relation is
assumed. The crossings and the reset handshake work at any ratio of the two
clock frequencies. Each partition has its own clock tree, balanced inside the
block, and the chip's tree sees the insertion delay in the block's timing view.
Both clocks must run while either reset is asserted.

Port timing
-----------

Every output is driven from a flop and every input goes to a flop with little
logic in front, so the chip can use the external share of the period at each
interface that *Jodhpur-RTU Specification*, section Port budgets, gives. No
combinational path runs through the block.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. Both can be asserted and
released asynchronously, because each is synchronised inside the block in its
own domain. Each must be held for at least the minimum length given in
*Jodhpur-RTU Specification*, section Resets, in cycles of both clocks. The two
can be asserted alone or together in any order.

The chip must meet these conditions:

* The shader core is reset with ``core_rst_n``, or it treats every ray in
  flight at a core reset as lost. No done record is sent for such rays.
* The AXI interconnect is reset with ``fabric_rst_n``, or it guarantees that no
  beat of a read issued before a fabric reset arrives after it. A stale beat
  would carry the ID of a read issued later.
* The block has no asynchronous reset inside, so ``axi_arvalid`` and
  ``axi_rready`` are low by the fifth rising edge of ``fabric_clk`` after
  ``fabric_rst_n`` falls, once the reset has passed its synchroniser. The interconnect must ignore the
  block's AXI outputs while it is itself held in reset.
* After a core reset the block holds ``ray_ready`` and ``hit_ready`` low for the
  tag sweep and the reset handshake. The shader core must not rely on a fixed
  count and simply waits for ready.

Shader core
-----------

The shader core must meet these obligations:

* Hold valid and data stable until the transfer on ``ray_*`` and ``hit_*``,
  except while ``core_rst_n`` is asserted.
* Send a configuration packet before the first ray after reset, because the
  root register is 0 until one is applied.
* Keep the hierarchy in memory unchanged while rays run, and send a
  configuration packet with invalidate set before the first ray after a change.
* Send hit updates whose t_max never grows for a ray.
* Take the partition and slot for a hit update from the ray's leaf records.
* Reuse a tag only after every hit update for it has been accepted at the hit
  port.
* Drain ``leaf_*`` without waiting for ``ray_ready`` or ``hit_ready``. A full
  record queue stalls the partition, and a stalled partition frees no slots.

AXI interconnect
----------------

The block is a read-only AXI4 manager. It has no write channels, and it does
not drive ARLOCK, ARQOS, ARREGION or the user signals. The interconnect ties
them to 0 (normal access, no quality-of-service class, region 0). The slave
must meet these conditions:

* Return exactly two beats per read, with the ID of the read and RLAST on the
  second beat.
* Any order of completion between IDs and any interleaving of their beats is
  accepted. The block has at most eight reads outstanding, one per ID.
* Any response other than OKAY finishes the rays waiting on that node with a
  memory-error status. It does not stop the block.
* Every node index that the hierarchy reaches must be readable at index x 32
  in the 40-bit address space.

Scan
----

The block is full scan with 20 chains. Partition p uses
``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` on ``core_clk``. The top's own
chains are bits 16 to 18 on ``core_clk`` and bit 19 on ``fabric_clk``. Shift
runs at 10 ns on both clocks.

``scan_mode`` is held high for the whole test, in shift and capture, and low
in functional operation. It bypasses every synchroniser, including the reset
synchronisers, so in test the reset pins act directly. ``scan_en`` is high in
shift only. The SRAMs are not on the chains, and their enables are held low in
shift, so shifting never writes them.

Power and bumps
---------------

The block expects the chip's M9 bumps on a 50 um pitch over its whole area,
with VDD and VSS alternating in a checkerboard. Its static IR drop limit of 3%
per rail at 1.25 times virus power is measured from those bumps, and its split
between the top and the partitions is given in *Jodhpur-RTU Specification*,
section Power grid and IR drop. Drop in the package and in the chip's grid
above the bumps is outside this limit. The power figures used
for analysis come from the block's virus run, in which every lane, bank and
crossbar port switches each cycle. SRAM power for analysis is the per-macro
figure in *Jodhpur-RTU Specification*, section Memories.

Hand-off views
--------------

The Makefile builds every view from the repository and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Level
     - Content
   * - GDS
     - top, partition
     - layout, with the partition merged into the top
   * - LEF
     - top, partition
     - abstract with pins, the M9 supply pins of the top, and each layer that
       the level uses blocked over its whole die, margin between core and die
       included, written with the slow timing view
   * - Liberty
     - top, partition
     - timing model at the slow (SS, 0.63 V, 100 C), fast and typical corners,
       one file per corner, each written in a session with that corner alone,
       from the functional constraints without an input driving cell and with
       zero clock source latency (``make partition-views`` for the partition,
       ``make top-views`` for the top, from its ECO stage with its SPEF)
   * - netlist
     - top, partition
     - Verilog after routing, with scan chains and clock gates
   * - SPEF
     - top, partition
     - parasitics of the routed design at each corner
   * - SDC
     - top
     - constraints for the functional and shift modes
   * - IR reports
     - top, partition
     - static drop maps from the virus run's power

``make signoff`` builds every view above and shifts every scan chain of both
levels at netlist level, the top's twenty with the partition's netlist inside
it. The SRAM views of the kit are typical only. Timing through the SRAMs carries a
10% derate, and figures that rest on those views are estimates.

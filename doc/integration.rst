==============================
Bobbin-SMA integration notes
==============================

Bobbin-SMA is delivered as one hard block, ``sma_top``, which contains sixteen
instances of the hard tile ``sma_tile`` and two metadata SRAMs. The NPU carries
two of these engines. You connect the weight buffer on the north edge, the
shared buffer of the NPU on the west edge and the result consumer on the east
edge. The ports and their behaviour are given in the Interface document, and the
outline and its derivation in the specification, section Floorplan. The
measured outline is in the README's results table.


Clock and reset
===============

The block has one clock, ``clk``, at 1.125 GHz (889 ps), and no asynchronous
domain. The clock tree of the block is built so that every flop sees the clock
at most 590 ps after the ``clk`` pin at SS, and it aims the port registers at
560 to 590 ps (see the README for the figures reached and what is still
open). You must balance the flops of the second engine and of
the shared buffer that face the ports to 590 ps at SS. At FF the block assumes
that your tree scales with the corner as its own does, and it checks port hold
against 590 ps scaled by the FF to SS ratio of its port registers. If your FF
latency differs, give it to the owners of the block, because port hold depends
on it.

``rst_n`` is synchronous and active low. You must synchronize it to ``clk``
before the pin, where it has the timing of the activation stream. A reset pulse
of one cycle is enough. The ready outputs then stay low for the cycles that the
Interface document gives in section Reset. There is nothing to
sequence at power-up beyond the reset, but the first block must follow a chunk
of metadata and a layer switch.


Port timing
===========

The budgets are given in the specification, section Port timing. Each stream
has an outside share of the cycle, which belongs to you, and it applies to both
directions of the stream. For example, your weight buffer must deliver
``w_data`` within 355 ps of its clock edge, and it has 355 ps for its own path
from the ``w_ready`` pin to its flop.

The block checks its ports against an external clock at 590 ps, so these shares
hold when your flops are balanced as stated above. All stream outputs come
straight from registers and all stream inputs go straight into registers, so
there is no combinational path through the block. The block needs no hold from
you beyond a minimum delay of 0 at its inputs.


Pins
====

=========== ===============================================
Edge        Ports
=========== ===============================================
north       ``w_valid``, ``w_ready``, ``w_type``,
            ``w_data``, ``clk``, ``rst_n``
west        ``a_valid``, ``a_ready``, ``a_data``
east        ``r_valid``, ``r_ready``, ``r_data``
south       ``scan_en``, ``scan_in``, ``scan_out``
=========== ===============================================

The weight pins sit at the middle of the north edge, close to the weight port
of the block. The activation and result pins sit at the north ends of the west
and east edges, beside the band of logic along the north edge. The pin counts
and layers are given in the specification, section Top, and the exact pin
positions are in the LEF.


Power
=====

The block uses M1 to M7, and its power pins are the VDD and VSS straps on M7.
M8 and M9 above it belong to the power grid of the SoC. The supply enters the
block where your M8 straps cross its M7 straps.

The static IR drop of the block is at most 3% per rail, of which 2% is the grid
of the top and 1% the grid inside a tile. Your grid on M8 and above is not part
of this budget. The drop of the top is computed with the feed points that your
grid gives, and the analysis assumes a pair of VDD and VSS straps on M8 every
40 um over the whole block. The limit depends on that pitch. If your M8 straps
are further apart, the feed points are fewer, the drop rises and the analysis
must be run again with your pitch. Each metadata SRAM is counted at 6 mW, an
estimate.


Scan
====

The block has full scan with 136 chains, eight in the top and eight in each
tile. Bits 7 to 0 of ``scan_in`` and ``scan_out`` belong to the top, and bits
8k+15 to 8k+8 to tile k. The chain lengths are those of the scan-inserted
netlists that are handed over.

=========== ============= =========== ============================================
Mode        ``scan_en``   Clock       Use
=========== ============= =========== ============================================
func        0             889 ps      operation, scan ports held static
shift       1             10 ns       scan shift at 100 MHz
=========== ============= =========== ============================================

The port timing of both modes is given in the specification, section Port
timing.

``scan_en`` reaches the flops and clock gates through a buffer tree and is not
registered, so you must hold it stable in each mode. The ASAP7 scan flops have
only an inverting output, so each flop inverts the bit it shifts, and a pattern
comes out of a chain with an odd number of flops inverted. Your test patterns
must allow for this.


Views
=====

``make views`` builds the GDS, LEF, scan-inserted netlist, Liberty, SPEF and
SDC files of both levels from the final routed databases. The Hand-off views
document lists each file with the run that wrote it and the check that
covers it, and it tells you how to read the constraints, which state their
port delays by corner. Timing is closed at SS (0.63 V, 100 C) for setup and
hold, and at FF (0.77 V, 0 C) for hold.

The metadata SRAMs are the abstract 256x32 macro of the ASAP7 platform, with
one typical timing corner. Every figure that passes through them is an estimate,
and the SRAM views must be replaced by those of a real memory before tape-out.
The Vt mix and timing at both corners are in the README's results table.

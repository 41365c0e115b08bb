Slice, first placement of the full RTL
======================================

The first placement of the complete slice RTL at full size, on the
floorplan of the slice flow. Synthesis gave 56,370 cells (12,930 registers,
19,296 um2 with the eight SRAMs) with ``LANES_PER_SLICE = 2``. The core came
out at 250.9 x 125.3 um, 66.6% used after the scan swap, taps and placement
repair, with 18.9% of the cells in SLVT.

Setup at SS with 5% derate on cells and nets, 10% on the SRAM, 20 ps
uncertainty, placement parasitics and ideal clocks:

===============================  ===========
Figure                           Value
===============================  ===========
WNS                              -156.0 ps
TNS                              -63.6 ns
failing endpoints (listed)       400 or more
===============================  ===========

The flow's own repair, with its flow SDC, reported -101.8 ps.

Failing paths
-------------

==========================================================  ==========  =======================================
Endpoint group                                              Worst (ps)  Cause
==========================================================  ==========  =======================================
``u_fill_path.descriptor_count``, pointers, pending counts  -156        ``rst_n`` port (404 ps budget) into
                                                                        deep control logic
``u_cache_tags.pin_current``, ``pin_next``, entry valid     -145        the same, through a 32-way fan-out
``u_tile_walker.map_entry_valid``                           -102        the same
``u_filter.horizontal_product`` (H1)                        -115        10x8 products behind a coefficient
                                                                        register with a fan-out of 27
``u_filter.vertical_product``, ``out_sample`` (V1, V2)      -92, -63    products, then sum, round and clamp
                                                                        in one stage
``u_t_stage.address_bank``                                  -103        fold start to bank address
``u_reciprocal.stage_remainder``                            -95         two quotient bits a stage
==========================================================  ==========  =======================================

A typical reset path::

  rst_n (in)                          412 ps
  input622/Y (BUFx6f_ASAP7_75t_SL)    434
  _083706_/Y (OR2x6_ASAP7_75t_SL)     506
  ... seven buffers and inverters
  _090703_/Y (AO33x2_ASAP7_75t_L)     785   slack -156

Decision
--------

The misses are in the RTL, not in the placement. The reset input and every
other functional input are registered at the port before any logic, and the
filter, reciprocal and stage T get more pipeline stages. The results of those
changes are in the next record.

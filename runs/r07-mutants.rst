Better tests for the mutant survivors
=====================================

Run r07 (commit 0b40243) is the sign-off mutant check after new stimulus aimed at the survivors of
r05. The control case now holds a flow-detected request behind ``ctrl_out_ready`` low while its
counter is read, sweeps a frame from 6 cycles before to 13 after an LE-ARP install over all four
ways, and keeps 20 flush entries open at once with a second frame to each key. The reset run raises
``scan_mode`` between resets, so that the reset bypass of the synchronizer is exercised. Each new
catch was first seen by planting the mutant by hand in a scratch copy of the RTL.

===================  ============  ============
Draw                 r05           r07
===================  ============  ============
all modules (30)     18 (60%)      23 (77%)
control logic (20)   passed        16 (80%)
===================  ============  ============

Seven survivors remain in the main draw. Three look unobservable from the RTL but are not proved:
``lookup.b_evict``'s hold path (loaded in even cycles and read only by odd-cycle decisions), and two
registers whose reset is covered by their source's reset (``event_error_frame``,
``token_vc_index``). An extra SRAM read in the write slot is not seen at the ports. A
``short_tail`` mutant needs an LLC/SNAP runt of 14 to 22 bytes, which the case writer cannot match
yet because it finds frames by an identifier at byte 38. Two (the ``WRITE_VC`` enable and a deferred
release to uplink 2) were not analysed. The bar needs three more catches.

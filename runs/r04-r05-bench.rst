Testbench against the reference model
=====================================

Run r04 (commit 0ef6e44) ran the eleven bench runs on the RTL after three fixes that the first
comparison asked for: sar_empty only on the eop word, lookups served oldest first, and a SAR output
register that loads when empty. The RTL and the reference model then agree on every port in every
cycle of every run, and on 12 further random seeds run outside the bench. The model prints 442
frames per 1000 cycles for the workload and a worst uncontended latency of 16 cycles.

Nine runs passed at first. Two failed on the bench's own checks, which were written before the
specification settled the framing rule and the end of an outstanding table write:

======================  ================================================================
Run                     First miss
======================  ================================================================
test=control            STATUS read 0x3 where the bench expected 0x1
test=errors             ERROR_FRAMES read 4 where the bench expected 6
======================  ================================================================

The bench was brought to the specification (a sop inside a frame ends that frame, an ACK that is
queued ends the outstanding write, order is kept per MAC port and destination), and the random
cases were given one next hop for each IPv4 destination. A corrupted expected file and two faults
planted in a scratch copy of the RTL were each seen to fail the bench.

Run r05 is the sign-off command on the bench and its mutants (commit cdbe0a0). All eleven runs pass,
with the figures ``bench_frames_per_kcycle=442`` and ``bench_latency_cycles=16``. The mutant check
caught 18 of 30 mutants over all modules (60%, bar 85%) and passed the control-logic bar::

    fail all: 60 % (at least 85), 18 of 30 caught (1 others proved equivalent, 1 set aside)
    survivor 0 (all): rtl/lookup_engine.sv:511: lookup.b_evict inverted
    survivor 2 (all): rtl/flush_entry.sv:103: 'skip_pending && vc_pending' stuck at 1
    survivor 6 (all): rtl/reset_synchronizer.sv:25: reset_sync.reset_n inverted in the scan bypass

Each survivor needs a better test, and the row stands in ``signoff/pending`` until then.

.. ------------------------------------------------------------------------------
.. release_1.5.rst    Release note of vpd 1.5
.. ------------------------------------------------------------------------------

=====================
VPD 1.5 Release Note
=====================

1 Contents
==========

Release 1.5 of the VPD block is commit @COMMIT@, the commit that adds trial 24j's
``runs/signoff.csv`` (``runs/24_release.rst``). It holds the RTL of commit ee5492c, whose
ring node shows a core reset to the ring until the ring has seen it, with the flow of
commit 1817f36, taken by run 24 to detailed route from an empty folder and by trial 24j
from the ECO stage on, to GDS and the hand-off views, and signed off on its final database
with @VERDICT@. It replaces release 1.4 (commit 5c2f4e0) and contains the same kinds of
files. Views and databases are built, never committed.

2 Changes from release 1.4
==========================

The changes are the following:

- Ring node (``rtl/ring_node.sv``). Each core reset takes a one-bit tag, the inverse of the
  ring's echo as the core sees it when the reset ends. The ring copies the tag to its echo
  only at edges at which it sees the core in reset, where its request line is low, and the
  core shows itself out of reset, and takes requests, only once the echo matches the tag
  with the request line low. A request that the ring reports not accepted after a short
  core reset is therefore never carried out, for every command, and resets close together
  are seen as one (``doc/spec.rst``, section 5.5). Two crossings more, declared in
  ``signoff/vpd.toml``. Latency (45 cycles) and throughput (333 rays per 1,000 cycles) are
  unchanged.
- Interface: section 6.2 gives the bound after the mend: at the rated clocks a frame whose
  B1 is taken at the tenth ring_clk rising edge after the rise of ``core_rst_n``, or later,
  no longer shows ``core reset``. Sections 2.3, 2.4, 4.5 and 7 state five behaviours that a
  reader had to guess; the design is unchanged there.
- Bench: the lock's ``core_reset`` run ends with 48 core resets of two to four cycles near
  the B5 of a ``CFG_WRITE``. The node bench ``make check-ring-reset`` runs 40,000 requests
  against core resets near their B5, with synchronizers that resolve at random, and
  ``make check-ring-reset-case`` shows it rejecting two faulty nodes; both are in
  ``make test``.
- ECO stage (``flow/eco.tcl``): a clock gate whose bank holds a register with less than
  0.20 ns of setup slack moves to a later tap, where the bank's launched paths keep
  0.25 ns; an SRAM behind a buffer of its own moves that buffer's input to an earlier tap;
  a second round extracts the block in a session of its own (``flow/extract_db.tcl``) and
  moves gates, sizes and repairs hold again; a scan input over 0.8 ns of slew gets a buffer
  beside its driver; a hold cell is removed only where its joined net spans 200 um or less.
  None of the clock moves adds a cell (``doc/spec.rst``, section 5.8).

3 Sign-off
==========

@SIGNOFF@

4 Open items
============

@OPEN@

revision-equiv-1: revision 2.0's synthesized top against revision 1.1's final netlist
=====================================================================================

Revision 2.0 puts revision 1.1's ring node into ``rtl/`` (commit bfecf4e)
and adds two revision marks (commit d82e59e): VERSION's REVISION field
reads 0x03 in place of 0x01, and the IDCODE's version field is 3 in place
of 2. We checked that nothing else changed by proving 2.0's top equal to
revision 1.1's final netlist, the one that release 1.1 ships.

The earlier netlist is ``build/dbe_top_eco1/final.v`` (sha256
10db41645dfa019f, the netlist of ``eco1-1`` and ``release-11``), rebuilt
from an empty build folder in a clone of commit ba13e2a. The later one is
the top's synthesis of ``rtl/`` at commit d82e59e, which is also the RTL of
every later commit of this revision. ``make revision-equiv
REVISION_NETLIST=...`` (``tools/revision.mk``) runs two proofs, both with
``scan_en`` held low and the scan outputs taken off both netlists:

1. ``rtl/`` is copied, the two marks are set back to revision 1.1's values
   by ``scripts/set_localparams.py`` (``REVISION = 8'h01`` in
   ``dbe_host_regs.sv``, ``IDCODE_VERSION = 4'd2`` in ``dbe_tap.sv``), the
   copy is synthesized exactly as the top is, and the result is compared
   with revision 1.1's netlist. It must be equivalent.
2. 2.0's own synthesized top is compared with the same netlist. It must
   not be, since the marks differ.

=================================== ======================= =======================
Figure                              1: marks of 1.1         2: marks of 2.0
=================================== ======================= =======================
Verdict (exit status)               equivalent (0)          not equivalent (1)
First difference                    none                    ``tdo``, 72 frames in
Outputs compared                    152                     152
Slice and memory pins compared      1,669                   1,669
Compare points, golden / candidate  12,191 / 22,387         12,191 / 22,387
Registers, golden / candidate       5,124 / 5,173           5,124 / 5,173
Instances dropped, candidate        117,763                 117,763
Wall time                           6 s                     25 s
=================================== ======================= =======================

The 49 extra registers of the candidate are the scan chains' lockup
latches, which hold nothing with ``scan_en`` low. The 117,763 dropped
instances are exactly the candidate's fill, decap and tap cells (106,405
fill and decap, 11,358 tap); no logic cell was dropped. Registers were
compared free (mode replace), so the proof does not pair them one to one;
glitches on clocks and resets were not looked for, as in the project's
other equivalence runs of the top.

Proof 1 shows that with the two marks put back, 2.0's RTL is equivalent to
the function that ships in release 1.1. Proof 2 shows that the check sees
the marks. Its counterexample reaches ``tdo`` first, by shifting out the
IDCODE; the checker stops at the first difference, so VERSION's read over
the ring is not listed, but proof 1 covers it. Not checked here: the
timing views and the layout, which differ by design, since 2.0's top is
placed and routed anew.

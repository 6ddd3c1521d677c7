Functional patch of a small module pair
=======================================

``scripts/eco_cones.py`` works out a functional patch from two synthesized
netlists, the release's and the revision's. It gives every net a signature
(random words at ports and register outputs, carried through each cell by its
Liberty function), takes an endpoint whose signature differs as changed, and
rebuilds its cone from the revision while reusing every net of the routed
netlist that already computes the same thing. Revision 1.1 of the top was
made this way on the routed release 1.0 layout (commit ed2d4ce). The top's
RTL now holds that revision, so nothing in the flow patches a layout any
more, and this test keeps the script in use on the ring node, a module
small enough to synthesize in about a second.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``release/dbe_ring_node.sv``
     - The ring node of release 1.0 (commit 843e849), unchanged
   * - ``revision/dbe_ring_node.sv``
     - The ring node of revision 1.1 (commit bfecf4e), unchanged
   * - ``dbe_sync.sv``
     - The synchronizer that both instantiate, the same in both commits
   * - ``ring_node.sdc``
     - ``ring_clk`` at 5 ns, as in the top
   * - ``expected.txt``
     - The changes that the pair must give, each with its reason in the RTL

The revision holds a ring reset off while a core handshake is open, adds the
``discard`` register, which drops the answer to a request taken before the
reset, and holds ``response_ready`` low while ``discard`` is set. That
changes the next state of the request machine (``request_state``,
``host_req``) and of the sender (``send_active``, ``send_index``,
``send_response``), ten endpoints, besides the new register's own two.

How it works
------------

``make eco-cones-test`` runs these steps in ``BUILD/eco-cones``:

1. Both ring nodes are synthesized by the project's synthesis command with
   the slow-corner RVT and LVT cells.
2. ``routed_copy.py`` stands in for the layout. It copies the release
   netlist with a buffer on the output of ``request_state[0]``, its loads
   moved behind it.
3. ``eco_cones.py`` compares the pair against that copy, and
   ``check_cones.py`` requires exactly the changed endpoints and new
   registers of ``expected.txt``, with no register removed.
4. ``apply_patch.py`` applies the patch to the copy, as revision 1.1's eco
   stage applied it to the database. New cells are connected, the new
   register takes the clock net of the register that the patch names beside
   it, every changed endpoint moves to its new source, and the cells that
   the summary lists as left unread are removed. Scan stitching, placement
   and routing are left out.
5. ``eco_cones.py`` then compares the patched netlist with the revision. It
   must find nothing to change, no new or removed register and no new cell
   (``check_cones.py --unchanged``). ``check_patched.py`` also requires that
   every rebuilt endpoint reads the same registers and ports as in the
   revision, and that the patched netlist has no unread combinational cell
   that the copy did not have.

Equal signatures alone would not catch a cone that takes a net from an
unrelated part of the release. The release netlist of the ring node has
constant nets whose signatures equal those of constant nets in other cones,
and a probe that dropped the script's check of the leaves of a reused net
built such a patch, which only ``check_patched.py`` failed.

Each check is then given a bad input and must fail for its own reason: an
expectation without ``send_response/D``, a patch that leaves
``send_response/D`` on its old cone (both ``check_cones.py`` and
``check_patched.py``), and a patch applied without removing the unread
cells.

Limits
------

Signatures compare functions with every register output free, so they say
nothing of behaviour over time, and the patched netlist is not proved equal
to the revision by the equivalence checker here. The patch's Tcl is read by
``apply_patch.py`` and not by a layout stage, so the scan, placement and
routing side of a patch is not tested.

A probe changed parts of ``eco_cones.py`` one at a time. Four of the
changes gave the same patch and summary on this pair, so the test does not
cover those parts:

* the rule that rebuilds an endpoint whose signature is unchanged but whose
  revised cone reads a new register,
* the rule that reuses only release nets that the routed netlist still has
  (every name survives in the copy),
* the choice of the release register whose clock a new register takes (no
  release register shares a prefix with ``discard``),
* the readers counted through ``assign`` statements of the routed netlist
  (the copy has none).

R01: first synthesis and the queue depth
========================================

We synthesized the full RTL with the flow's settings (``make synth``: slow corner, LVT first with SLVT allowed,
``SYNTH_ARGS = -noabc``, empty adder map, DFFHQx4 barred) and counted the mapped netlist with
``scripts/netlist_cells.py``. The RTL was that of commit 611f587, first with the planned queue depth of 24 and then
with 16.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - cells
     - logic cells
     - flip-flops
     - cell area (um2)
     - with macros (um2)
     - SLVT
   * - 24
     - 84,988
     - 77,771
     - 12,905
     - 10,742
     - 18,575
     - 15.4%
   * - 16
     - 75,252
     - 69,097
     - 12,073
     - 9,515
     - 17,348
     - 13.7%

Yosys's own summary for the depth of 16::

    75252 1.73E+04 cells
    Chip area for module '\oban_rcd': 17348.336200

Each queue entry costs about 1,220 cells (its descriptor, the widen compare against the incoming span, its row of
the age matrix and its share of the pick). The other units do not scale with the depth. The planned 50,000 cells
assumed about 6,500 um2 of cells. The estimate left out how much of the design is flip-flops (12,000, of which 2,560
are the window's live, epoch and allocation state and 2,050 the tracker's descriptors) and the buffers and inverters
that a 900 MHz mapping adds (about 15,000).

Decision: the depth is set to 16, the lower end of the accepted range and the nearest to 50,000. The design is still
off the planned size with the depth set, so the specification now plans 75,000 cells and takes the outline from
the measured 9,515 um2 of cells. No function was cut or padded.

Not checked here: the count after scan insertion and repair, which adds cells.

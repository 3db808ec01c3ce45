Arles-L2T documents
===================

Arles-L2T is the layer-2 address table of one pipe in a four-pipe switch chip. These documents
specify the block, tell the chip how to integrate it and record the review of its plan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - document
     - contents
   * - `Arles-L2T interface <interface.rst>`_
     - ports, stream word, register map, resets and the outcome wherever requests meet
   * - `Arles-L2T specification <specification.rst>`_
     - the design, its pipelines, the visibility bound, the timing budgets and the verification
       plan
   * - `Arles-L2T floorplan <floorplan.rst>`_
     - the outline, regions and macros, the monitor keep-out and corridor, pins, power grid and
       clock tree, with the figures of the final layout
   * - `Arles-L2T integration notes <integration.rst>`_
     - pins, the stream routing contract, bring-up, port budgets, clocks, scan and hand-off views
   * - `Arles-L2T design review <design_review.rst>`_
     - the faults found in the plan, their fixes and the tests and runs that cover them
   * - `Arles-L2T protocol models <model_checking.rst>`_
     - the Murphi models of the bank pipeline and of the owner-to-mirror messages, what they
       found and the bench runs taken from their counterexamples
   * - `Reference model <reference_model.rst>`_
     - the Python model of the hash, the table, the learn engine, the mirror and the registers

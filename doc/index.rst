Nudibranch-KVG
==============

Nudibranch-KVG is the key-value gather unit of a sparse-attention inference
accelerator. It takes the token indices that a top-k scoring engine selects and
streams the matching key and value rows to the dot-product arrays.

.. list-table::
   :header-rows: 1

   * - Page
     - What you find there
   * - Specification
     - data flow, page buffer, memories, latency and throughput, reset, timing
       budgets, floorplan, clocking and scan, power, late changes
   * - Interface
     - every port, packet and register of ``kvg_top`` and ``kvg_part``, and the
       outcome wherever two requests meet
   * - Integration notes
     - rules for the DMA, the host, the scoring link and the arrays, reset,
       clock and scan, port budgets, power, hand-off views
   * - Protocol models
     - the two Murphi models of fetches, fills and the translation pipeline,
       what they check and leave out, and the cases they found
   * - Design review
     - the failing cases found in the plan, their fixes and the runs that cover
       them

Trial clock tree with the stock settings
========================================

We ran the stock clock-tree stage of the flow on the placed database of commit ``c945b1a`` (``make ... route`` in a scratch work folder, six threads), with the macros left on the tree and no re-reading of the port budgets after it. The run stopped in the tree stage's hold repair:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -639.680 | -1321138.625 | u_oif_walk.g_context[0].fields[3]$_DFF_P_/SI
   [INFO RSZ-0046] Found 6261 endpoints with hold violations.
   [WARNING RSZ-0066] Unable to repair all hold violations.
   [INFO RSZ-0032] Inserted 5327 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Two causes show in the endpoints:

- The header input register (``u_hdr_ingress.handle``, ``source``, ``tunnel_label``) missed hold by about 480 ps. Its input delays still count from the ideal clock, so the whole insertion delay of the tree appears as hold on the inputs. The port budgets must be read again after the tree (the constraints' ``at_mean_arrival``, with ``clock_tree_built`` set), before any repair.
- Scan paths into the walk-context storage (``g_context[*].fields*/SI``) missed hold by up to 640 ps. The context storage sits behind per-context clock gates, and the stock tree balances those gated branches coarsely against the free ones.

The fix is the project's own tree stage: the macros taken off the tree and hung back on it 40 to 50 ps ahead of their launching registers, the clock wires estimated on M5, the constraints read again after the tree, and repair only then. That stage is not finished, so nothing was routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Stock tree
   * - Hold WNS at FF
     - not repaired
     - -639.7 ps before repair, -479.7 ps after 5,327 buffers
   * - Hold endpoints failing
     - 
     - 6,261

Alshain-MARG documents
======================

Alshain-MARG is the marginalization and prior-update unit of the
visual-inertial odometry chip, hardened as one flat block in ASAP7 at
900 MHz. The specification describes the design, and the interface
document is the reference for verification at the ports and registers.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review
   signoff_scripts

The records of the flow runs are kept in ``runs/``, next to their table.

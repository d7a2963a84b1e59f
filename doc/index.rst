==============
WARMINSTER-ACQ
==============

WARMINSTER-ACQ is the snapshot GPS acquisition correlator of an asset-tag
chip, hardened flat in IHP SG13G2 as ``warminster_acq``.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review

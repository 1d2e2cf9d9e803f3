.. ===========================================================================
.. index.rst : Dornie-DME documentation index
.. ===========================================================================

======================================
Dornie-DME documentation
======================================

Dornie-DME is the delay and fringe-phase tracking engine of a four-antenna
array combiner, built in IHP SG13G2 for a 115 MHz sample clock. Its documents
are listed below.

.. toctree::
   :maxdepth: 2
   :glob:

   specification
   interface
   integration
   model
   verification
   physical*
   design_review

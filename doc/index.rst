pcie_port
=========

Receive lanes, data link layer and receive queues of one x8 PCIe Gen5 root port in ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   verification
   ppm_skew
   design_review

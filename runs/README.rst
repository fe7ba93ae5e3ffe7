Runs
====

Each row is one run of the flow or of a stage of it. Records of the runs that
decided something are in this folder.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

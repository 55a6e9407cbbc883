# Release 1.2 (commit 8dba27c): sha256 of the routed netlists and DEFs,
# as its hand-off manifest lists them
0500b0a64701bf9d9b6a4a0abd2061ddd3be48f7c45ef1ffcdb5580e0adf95af  bfrm_top/final.v
74f051e44bdb0a914da99265e964f4271cf203f87edfdaced77ae41117ec3d0d  bfrm_top/final.def
b3c440e3feb81289fcba784a9d4d8601d3de7af6d7db06d1a2c86c2a49c151fb  bfrm_lane_pair/final.v
7e131bac70fe05b0bd2efb946997933d527c14b01729fba84c90632af41421da  bfrm_lane_pair/final.def

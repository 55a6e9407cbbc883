# Release 1.0 (commit d4501f6): sha256 of the routed netlists and DEFs,
# as its hand-off manifest lists them
e759e956a0799ab72be234c1eb81381c54a6aeb6860f8d95205bc9ce2d0226a1  bfrm_top/final.v
55a8f0a8686226ef00ed20e66a5ab6cea7dd740c28b8628bf8cf5d994c679673  bfrm_top/final.def
b3c440e3feb81289fcba784a9d4d8601d3de7af6d7db06d1a2c86c2a49c151fb  bfrm_lane_pair/final.v
7e131bac70fe05b0bd2efb946997933d527c14b01729fba84c90632af41421da  bfrm_lane_pair/final.def

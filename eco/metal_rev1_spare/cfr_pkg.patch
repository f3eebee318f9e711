../metal_rev1/cfr_pkg.patch
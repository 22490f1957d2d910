# Units below the top stay modules, and everything inside them is flattened
setattr -mod -set keep_hierarchy 1 $::env(DESIGN_NAME)/c:* %M

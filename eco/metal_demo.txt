# ============================================================================
# metal_demo.txt  Edit list of the metal-only ECO demonstration
# ============================================================================

# Net _044881_ from _084852_/Y reaches _084854_/A2 through the two spare
# inverters of cluster 08. Its other load, _084853_/B, stays on the driver.

take spare_c08_inv_0 metal_demo_c08_inv_0
take spare_c08_inv_1 metal_demo_c08_inv_1

net metal_demo_n0
net metal_demo_n1

connect metal_demo_c08_inv_0/A _044881_
connect metal_demo_c08_inv_0/Y metal_demo_n0
connect metal_demo_c08_inv_1/A metal_demo_n0
connect metal_demo_c08_inv_1/Y metal_demo_n1
connect _084854_/A2            metal_demo_n1

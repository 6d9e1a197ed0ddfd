// s_axi_arvalid is driven unknown after rst_n is released, so s_axi_arready must turn unknown.
+x_input=s_axi_arvalid

# not (first and head_last)
net u_ingress.eco1_not_first_last
connect u_spare_4_3_nand0 A u_ingress._0868_
connect u_spare_4_3_nand0 B u_ingress._0822_
connect u_spare_4_3_nand0 Y u_ingress.eco1_not_first_last

# no flag condition, reserved last beat included
net u_ingress.eco1_no_pending_set
connect u_spare_4_3_oa0 A1 u_ingress.eco1_not_first_last
connect u_spare_4_3_oa0 A2 u_ingress._0813_
connect u_spare_4_3_oa0 B u_ingress._1269_
connect u_spare_4_3_oa0 Y u_ingress.eco1_no_pending_set

# pending_q next state
connect u_ingress._2289_ A2 u_ingress.eco1_no_pending_set

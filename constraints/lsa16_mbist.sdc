# Memory BIST mode of lsa16: the constraints of lsa, whose units stand under the instance u_lsa here

set lsa_hier u_lsa.
source constraints/lsa_mbist.sdc

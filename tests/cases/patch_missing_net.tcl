# Bad patch: a net that the layout does not hold
set ao22 [eco_spare c059 ao22]
eco_connect $ao22 A1 no_such_net

# Bad patch: a cluster that the spare map does not hold
set ao22 [eco_spare c999 ao22]
eco_connect $ao22 A1 _061949_

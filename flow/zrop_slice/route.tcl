# Before global routing: fewer rounds, and detailed routing on congestion

# The slice's first global routes ended with overflow over and beside its
# macros (runs S3 and S4). The router's own rounds did not clear it, so ten
# are run and detailed routing takes what is left.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -allow_congestion -verbose"

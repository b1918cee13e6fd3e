# four-state simulator of the project's own simulations
export SIMULATOR = poppy sim -nospecify --threads 1

# Sequential library whose clock gates carry no condition on any arc: icg_libs.sh must refuse it
/when : "(ENA) + (!ENA \* SE)";/d
